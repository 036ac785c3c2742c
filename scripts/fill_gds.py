# ============================================================================
# fill_gds.py    Activ and metal fill of the final GDS
# ============================================================================

# Run as: $PYTHON_EXE scripts/fill_gds.py IN_GDS OUT_GDS WIDTH_FRACTION HEIGHT_FRACTION
# The keep-out fractions are those given to check_keepout_gds.py. The layers
# are filled in FILL_WORKERS processes (4 unless set).

import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

MACRO_PATTERN = re.compile(r"^RM_IHPSG13_")
# Margins in um. Metal fill keeps the metal spacing from the keep-out's
# edge, as Activ fill does, for the PLL's own shapes there. Within
# MACRO_MARGIN of an SRAM the SRAM's own shapes on the layer are read, and
# tiles may come to MACRO_SPACE of its outline. On R14's routing the
# margins of 1 um at the keep-out and 2 um round the SRAMs left Metal2 of
# the north-east window at 24.86%. With these margins and 0.1 um at the
# keep-out it reached 25.09% (Metal3 24.27% to 24.50%); the keep-out margin
# was then raised to 0.43 um and that figure not measured again.
DIE_MARGIN = 0.5
MACRO_MARGIN = 2.0
MACRO_SPACE = 0.5
KEEPOUT_MARGIN = 0.43
ACTIV_KEEPOUT_MARGIN = 0.43
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
WINDOW = 800.0
STEP = 400.0
WORKERS = int(os.environ.get("FILL_WORKERS", "4"))

# Fill rules
FILL_SPACE = 0.42
METAL_SPACE = 0.42 + 0.005
TRANS_SPACE = 1.0 + 0.01
ACTIV_RULES = [
    ("Activ.drawing", 0.42 + 0.01),
    ("Activ.mask", 0.42 + 0.01),
    ("GatPoly.drawing", 1.1 + 0.01),
    ("Cont.drawing", 1.1 + 0.01),
    ("NWell.drawing", 1.0 + 0.01),
    ("nBuLay.drawing", 1.0 + 0.01),
    ("TRANS.drawing", 1.0 + 0.01),
    ("PWell.block", 1.5 + 0.01),
    ("Activ.nofill", 0.0),
]

# Tile sizes
# Passes run from the largest tile down to the 1 um minimum width. Free
# strips between routing tracks come in steps of the track pitch (0.48 um
# across vertical wires, 0.42 um across horizontal ones), so the narrow side
# of a tile takes those widths less 5 nm and covers a strip edge to edge.
# The narrowest strip that takes a tile lies over four empty tracks. Shorter
# lengths then take the ends of the strips. Activ stays under its 5 um
# maximum width with a margin.
WIRE_WIDTH = 0.2


def strip_widths(pitch):
    first = 5 * pitch - WIRE_WIDTH - 2 * METAL_SPACE
    return [round(first + pitch * step - 0.005, 3) for step in range(int((5.0 - first) / pitch) + 1)]


def tile_passes(lengths, vertical, horizontal):
    passes = [(lengths[0], lengths[0])]
    for length in lengths:
        tiles = [(width, length) for width in vertical if width < length]
        tiles += [(length, height) for height in horizontal if height < length]
        passes += sorted(tiles, key=lambda tile: -tile[0] * tile[1])
    passes.append((1.0, 1.0))
    return list(dict.fromkeys(passes))


VERTICAL_STRIPS = strip_widths(0.48) + [1.0]
HORIZONTAL_STRIPS = strip_widths(0.42) + [1.0]
METAL_PASSES = tile_passes([5.0, 3.5, 2.5, 1.5], VERTICAL_STRIPS, HORIZONTAL_STRIPS)
ACTIV_PASSES = tile_passes([4.9, 3.5, 2.45, 1.5], [4.0, 3.0, 2.0, 1.5, 1.0], [4.0, 3.0, 2.0, 1.5, 1.0])

DENSITY_LIMITS = {"global": 0.35, "window": 0.25}

# Top-up of thin windows. Where a window's metal (drawn and tiled fill)
# stays below TOPUP_BELOW, the tiles that lie wholly inside it are replaced
# by fill shaped to the free area: every part of that area at least the
# minimum fill width wide (an opening by square sizing), cut by slots of the
# fill spacing into pieces of at most TOPUP_PIECE um, the kit's largest fill
# (MFil.a2 takes the bounding box of each merged fill polygon). A piece that the kit's fill width or space rule
# (Euclidean, as the deck measures) marks is dropped whole, and the tile
# passes then fill what the dropped pieces leave. Windows are taken from the
# thinnest up, counting the router's own fill, and a window takes the new
# shapes only if they are rectangles, pass both rules and leave no window
# that overlaps it with less metal than before. On run R22's routed block the north-east window's free
# Metal2 area was 28.8% of the window, its tiles covered 16.5% and the drawn
# metal 8.2% (24.7% in all); shaped fill in pieces of 10 um, tried there on
# R22's unfilled GDS, covered 20.9% (29.2% in all) before the 5 um limit.
TOPUP_BELOW = 0.27
TOPUP_PIECE = 5.0
FILL_WIDTH = 1.0


def fail(message):
    print(f"FAIL fill_gds: {message}")
    sys.exit(1)


def micron(value):
    return int(round(value / layout.dbu))


# ----------------------------------------------------------------------------
# Arguments and layer map
# ----------------------------------------------------------------------------

if len(sys.argv) != 5:
    fail("usage fill_gds.py IN_GDS OUT_GDS WIDTH_FRACTION HEIGHT_FRACTION")
in_gds, out_gds, width_fraction, height_fraction = sys.argv[1:]
if not os.path.isfile(in_gds):
    fail(f"input {in_gds} not found")

pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
layer_file = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
if not os.path.isfile(layer_file):
    fail(f"layer properties {layer_file} not found")

layer_map = {}
with open(layer_file) as handle:
    text = handle.read()
for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)@?\d*</source>", text):
    number, datatype = source.split("/")
    layer_map[name.strip()] = (int(number), int(datatype))


def layer_of(name):
    if name not in layer_map:
        fail(f"layer {name} not in {layer_file}")
    return layer_map[name]


start = time.time()
layout = db.Layout()
layout.read(in_gds)
if len(layout.top_cells()) != 1:
    fail(f"{in_gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
die = top.bbox()
print(f"fill_gds: read {in_gds} ({top.name}, {die.to_dtype(layout.dbu)}) in {time.time() - start:.0f} s")

# ----------------------------------------------------------------------------
# Exclusions
# ----------------------------------------------------------------------------

macro_cells = set()
macro_region = db.Region()
macro_outlines = db.Region()
for instance in top.each_inst():
    if MACRO_PATTERN.match(instance.cell.name):
        macro_cells.add(instance.cell_index)
        macro_region.insert(instance.bbox().enlarged(micron(MACRO_MARGIN), micron(MACRO_MARGIN)))
        macro_outlines.insert(instance.bbox())
if not macro_cells:
    fail("no SRAM macro found in the top cell")
macro_region.merge()
macro_outlines.merge()

# The fractions give the box that check_keepout_gds.py searches. The
# floorplan moves its west and south edges out to the next site and row
# boundary, so the box is snapped outward on the grid of the cell outlines
# and any cell found inside it stops the run.
keep_width = die.width() * float(width_fraction)
keep_height = die.height() * float(height_fraction)
keepout = db.Box(die.right - int(keep_width), die.top - int(keep_height), die.right, die.top)
outline_index = layout.find_layer(*layer_of("prBoundary.boundary"))
if outline_index is None:
    fail(f"{in_gds} holds no prBoundary.boundary")


def cell_outlines(box):
    shapes = top.begin_shapes_rec_overlapping(outline_index, box)
    shapes.unselect_cells(list(macro_cells))
    shapes.min_depth = 1
    return [item.shape().bbox().transformed(item.trans()) for item in shapes.each()]


corner = min(cell_outlines(die), key=lambda box: (box.bottom, box.left)).p1
site = micron(SITE_WIDTH)
row = micron(ROW_HEIGHT)
west = corner.x + (keepout.left - corner.x) // site * site
south = corner.y + (keepout.bottom - corner.y) // row * row
floorplan_keepout = db.Box(west, south, die.right, die.top)
inside = [box for box in cell_outlines(floorplan_keepout) if box.overlaps(floorplan_keepout)]
if inside:
    fail(f"{len(inside)} cells inside the keep-out {floorplan_keepout.to_dtype(layout.dbu)}")
keepout_region = db.Region(floorplan_keepout.enlarged(micron(KEEPOUT_MARGIN), micron(KEEPOUT_MARGIN)))
print(f"fill_gds: keep-out {floorplan_keepout.to_dtype(layout.dbu)}, metal fill held {KEEPOUT_MARGIN:g} um "
      f"and Activ fill {ACTIV_KEEPOUT_MARGIN:g} um off it")

# The SRAM layouts hold no Metal5, so Metal5 fill may cover them.
die_area = db.Region(die.enlarged(-micron(DIE_MARGIN), -micron(DIE_MARGIN)))
over_macros = die_area - keepout_region
fill_area = over_macros - macro_region
near_macros = over_macros - macro_outlines.sized(micron(MACRO_SPACE))
macro_ring = macro_region - macro_outlines.sized(-micron(MACRO_MARGIN))

# Activ fill reads the SRAMs' own shapes and so goes up to their outlines.
# It is held off the keep-out by its spacing to Activ, so that Activ which
# the PLL draws on its own edge stays legal.
activ_keepout = db.Region(floorplan_keepout.enlarged(micron(ACTIV_KEEPOUT_MARGIN), micron(ACTIV_KEEPOUT_MARGIN)))
activ_area = die_area - activ_keepout - macro_outlines


def collect(name, min_depth=0, within=None, skip_macros=True):
    number, datatype = layer_of(name)
    index = layout.find_layer(number, datatype)
    region = db.Region()
    if index is None:
        return region
    shapes = top.begin_shapes_rec(index)
    if skip_macros:
        shapes.unselect_cells(list(macro_cells))
    shapes.min_depth = min_depth
    if within is not None:
        shapes.region = within
    region.insert(shapes)
    return region


def require(name):
    number, datatype = layer_of(name)
    if layout.find_layer(number, datatype) is None:
        fail(f"{in_gds} holds no {name} ({number}/{datatype})")


# ----------------------------------------------------------------------------
# Existing fill in the keep-out
# ----------------------------------------------------------------------------

# The router's fill may still reach into the keep-out, so those shapes are
# deleted from whichever cell holds them. A cell placed more than once can't
# be edited that way and stops the run.
placements = {}
for cell in layout.each_cell():
    for instance in cell.each_inst():
        placements[instance.cell_index] = placements.get(instance.cell_index, 0) + instance.size()

removed = 0
for name, (number, datatype) in layer_map.items():
    if not name.endswith(".filler"):
        continue
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    shapes = top.begin_shapes_rec_touching(index, floorplan_keepout)
    doomed = []
    while not shapes.at_end():
        if not shapes.shape().bbox().transformed(shapes.trans()).overlaps(floorplan_keepout):
            shapes.next()
            continue
        if shapes.cell_index() != top.cell_index() and placements.get(shapes.cell_index(), 0) != 1:
            fail(f"fill cell {layout.cell(shapes.cell_index()).name} in the keep-out is placed more than once")
        doomed.append(shapes.shape())
        shapes.next()
    for shape in doomed:
        shape.delete()
    removed += len(doomed)
print(f"fill_gds: {removed} existing fill shapes removed from the keep-out")

# ----------------------------------------------------------------------------
# Density windows
# ----------------------------------------------------------------------------

# Windows are stepped from the lower-left corner as in the kit's deck, with
# an extra row and column flush with the top and east edges. Areas are taken
# once per cell of the grid that all window edges make.
def window_origins(low, length):
    size = micron(WINDOW)
    step = micron(STEP)
    origins = [low + number * step for number in range(max(1, 1 + (length - size) // step))]
    if origins[-1] + size < low + length:
        origins.append(low + length - size)
    return origins


windows = [db.Box(x, y, x + micron(WINDOW), y + micron(WINDOW)) & die
           for x in window_origins(die.left, die.width())
           for y in window_origins(die.bottom, die.height())]
x_edges = sorted({edge for window in windows for edge in (window.left, window.right)})
y_edges = sorted({edge for window in windows for edge in (window.bottom, window.top)})
grid = [db.Box(x_low, y_low, x_high, y_high)
        for x_low, x_high in zip(x_edges, x_edges[1:])
        for y_low, y_high in zip(y_edges, y_edges[1:])]


def grid_areas(name, datatypes):
    indexes = [layout.find_layer(*layer_of(f"{name}.{datatype}")) for datatype in datatypes]
    slit = layout.find_layer(*layer_of(f"{name}.slit")) if name.startswith("Metal") else None
    areas = []
    for box in grid:
        region = db.Region()
        for index in indexes:
            if index is not None:
                region.insert(top.begin_shapes_rec_overlapping(index, box))
        region &= db.Region(box)
        if slit is not None:
            region -= db.Region(top.begin_shapes_rec_overlapping(slit, box))
        areas.append(region.area())
    return areas


# ----------------------------------------------------------------------------
# Tiled fill
# ----------------------------------------------------------------------------

# Each pass lets every polygon choose its own tile origin. Tiles of
# neighbouring polygons can then come closer than the fill spacing, so every
# pair of tiles whose halos overlap is dropped before the next pass. Later
# passes take what is left, held off the kept tiles by the fill spacing.
def place(region, passes):
    scratch_layer = layout.insert_layer(db.LayerInfo())
    halo = micron(FILL_SPACE / 2)
    remaining = region
    kept = db.Region()
    report = []
    for width, height in passes:
        pass_start = time.time()
        tile = layout.create_cell(f"TILE_{width:g}x{height:g}")
        box = db.Box(0, 0, micron(width), micron(height))
        tile.shapes(scratch_layer).insert(box)
        scratch = layout.create_cell(f"SCRATCH_{width:g}x{height:g}")
        scratch.fill_region(remaining, tile.cell_index(), box,
                            db.Vector(micron(width + FILL_SPACE), 0), db.Vector(0, micron(height + FILL_SPACE)),
                            None, None, db.Vector(0, 0), None)
        placed = db.Region(scratch.begin_shapes_rec(scratch_layer))
        placed.merged_semantics = False
        grown = placed.sized(halo)
        clashes = grown.interacting(grown.merged(False, 2))
        placed = placed.not_interacting(clashes)
        report.append((width, height, placed.count(), clashes.count(), time.time() - pass_start))
        kept += placed
        remaining = remaining - placed.sized(micron(FILL_SPACE))
    return kept, report


def metal_fill(level):
    metal = f"Metal{level}"
    require(f"{metal}.drawing")
    skip_macros = level < 5
    blocked = db.Region()
    for datatype_name in ("drawing", "pin", "mask", "res", "slit"):
        blocked += collect(f"{metal}.{datatype_name}", skip_macros=skip_macros)
    blocked = blocked.sized(micron(METAL_SPACE), micron(METAL_SPACE), 5)
    existing = collect(f"{metal}.filler", skip_macros=skip_macros)
    blocked += existing.sized(micron(FILL_SPACE), micron(FILL_SPACE), 5)
    blocked += collect(f"{metal}.nofill", skip_macros=skip_macros)
    blocked += collect("TRANS.drawing", skip_macros=skip_macros).sized(micron(TRANS_SPACE), micron(TRANS_SPACE), 5)
    if skip_macros:
        # Tiles may come within MACRO_SPACE of an SRAM's outline where the
        # SRAM's own shapes on this layer near its edge allow.
        for datatype_name in ("drawing", "pin", "nofill"):
            blocked += collect(f"{metal}.{datatype_name}", skip_macros=False, within=macro_ring).sized(micron(METAL_SPACE), micron(METAL_SPACE), 5)
        area = near_macros
    else:
        area = over_macros
    allowed = area - blocked
    kept, report = place(allowed, METAL_PASSES)
    kept, topups = top_up(metal, allowed, kept)
    return kept, report, topups


def fill_rule_markers(region):
    markers = region.width_check(micron(FILL_WIDTH), False, db.Metrics.Euclidian).polygons(1)
    markers += region.space_check(micron(FILL_SPACE), False, db.Metrics.Euclidian).polygons(1)
    return markers


def opened(region, allowed):
    half = micron(FILL_WIDTH / 2)
    return region.sized(-half, -half, 2).sized(half, half, 2) & allowed


def top_up(metal, allowed, kept):
    # The router's own fill counts towards a window as the kit's deck counts it.
    drawn = collect(f"{metal}.drawing", skip_macros=False) + collect(f"{metal}.filler", skip_macros=False)
    drawn.merge()
    kept.merged_semantics = False

    drawn_in = {}

    def density(window, fill):
        frame = db.Region(window)
        key = (window.left, window.bottom)
        if key not in drawn_in:
            drawn_in[key] = drawn & frame
        return (drawn_in[key] + (fill & frame)).merged().area() / window.area()

    topups = []
    thin = sorted((density(window, kept), index) for index, window in enumerate(windows))
    for _, index in thin:
        window = windows[index]
        before = density(window, kept)
        if before >= TOPUP_BELOW:
            continue
        frame = db.Region(window)
        inside = kept.inside(frame)
        others = kept.not_inside(frame)
        free = (allowed & frame) - others.sized(micron(FILL_SPACE), micron(FILL_SPACE), 5)
        free.merge()
        shaped = opened(free, free)
        slots = db.Region()
        pitch = micron(TOPUP_PIECE + FILL_SPACE)
        for x in range(window.left + pitch - micron(FILL_SPACE), window.right, pitch):
            slots.insert(db.Box(x, window.bottom, x + micron(FILL_SPACE), window.top))
        for y in range(window.bottom + pitch - micron(FILL_SPACE), window.top, pitch):
            slots.insert(db.Box(window.left, y, window.right, y + micron(FILL_SPACE)))
        shaped = opened(shaped - slots, free)
        dropped = shaped.interacting(fill_rule_markers(shaped))
        shaped = shaped.not_interacting(dropped)
        tiles, _ = place(free - shaped.sized(micron(FILL_SPACE), micron(FILL_SPACE), 2), METAL_PASSES)
        pieces = shaped.decompose_trapezoids_to_region()
        pieces.merged_semantics = False
        rectangles = all(piece.is_box() for piece in pieces.each())
        legal = rectangles and fill_rule_markers(shaped + tiles).is_empty()
        verdict = "illegal shapes, tiles kept"
        if legal:
            # Raw rectangles are kept, so that the next window sees tiles
            # and pieces and never their merged outlines. The new fill is
            # taken only if no window that overlaps this one loses density.
            trial = others + pieces + tiles
            trial.merged_semantics = False
            overlapping = [other for other in windows if other.overlaps(window)]
            losses = [other for other in overlapping if density(other, trial) < density(other, kept)]
            if losses:
                verdict = f"tiles kept, {len(losses)} overlapping windows would lose density"
            else:
                kept = trial
                verdict = "shaped fill taken"
        after = density(window, kept)
        topups.append((window, before, after, dropped.count(), verdict))
    return kept, topups


# Activ stays out of every cell outline. Only the drawn shapes near what is
# left are read, which saves reading the cells' own layers in full.
def activ_fill():
    require("Activ.drawing")
    require("prBoundary.boundary")
    candidate = activ_area - collect("prBoundary.boundary", min_depth=1)
    near = candidate.sized(micron(2.0))
    blocked = db.Region()
    for name, space in ACTIV_RULES:
        region = collect(name, within=near, skip_macros=False)
        blocked += region.sized(micron(space), micron(space), 5) if space else region
    blocked += collect("Activ.filler", within=near).sized(micron(FILL_SPACE), micron(FILL_SPACE), 5)
    return place(candidate - blocked, ACTIV_PASSES)


# Each job runs in a forked copy of the layout and hands back its tiles and
# the grid areas of its layer with them.
def fill_job(name):
    job_start = time.time()
    topups = []
    if name == "Activ":
        kept, report = activ_fill()
        datatypes = ["drawing", "filler", "mask"]
    else:
        kept, report, topups = metal_fill(int(name[-1]))
        datatypes = ["drawing", "filler"]
    top.shapes(layout.layer(*layer_of(f"{name}.filler"))).insert(kept)
    areas = grid_areas(name, datatypes)
    kept.merged_semantics = False
    if not all(polygon.is_box() for polygon in kept.each()):
        fail(f"{name} fill holds a shape that is not a rectangle")
    largest = micron(TOPUP_PIECE)
    if any(polygon.bbox().width() > largest or polygon.bbox().height() > largest for polygon in kept.each_merged()):
        fail(f"{name} fill holds a merged shape over {TOPUP_PIECE:g} um")
    boxes = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in kept.each())]
    topups = [((window.left, window.bottom), before, after, dropped, verdict)
              for window, before, after, dropped, verdict in topups]
    return name, boxes, report, areas, topups, time.time() - job_start


jobs = ["Metal1", "Activ", "Metal2", "Metal3", "Metal4", "Metal5"]
results = {}
with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
    for name, boxes, report, areas, topups, job_seconds in pool.imap_unordered(fill_job, jobs):
        results[name] = areas
        for width, height, count, clashes, seconds in report:
            print(f"fill_gds: {name} {width:g} x {height:g} um pass, {count} tiles, {clashes} dropped for spacing, {seconds:.1f} s")
        for (x, y), before, after, dropped, verdict in topups:
            print(f"fill_gds: {name} top-up of the window at ({x * layout.dbu:.2f}, {y * layout.dbu:.2f}): "
                  f"{100 * before:.2f}% to {100 * after:.2f}%, {dropped} marked pieces dropped, {verdict}")
        print(f"fill_gds: {name} done in {job_seconds:.0f} s")
        cell = layout.create_cell(f"{top.name}_FILL_{name}")
        shapes = cell.shapes(layout.layer(*layer_of(f"{name}.filler")))
        for box in boxes:
            shapes.insert(db.Box(*box))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

# ----------------------------------------------------------------------------
# Density summary
# ----------------------------------------------------------------------------

failed = []
print("fill_gds: density      global  worst window")
for name in ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    areas = results[name]
    overall = sum(areas) / die.area()
    worst = min((sum(area for area, box in zip(areas, grid) if window.contains(box.center())) / window.area(), window)
                for window in windows)
    print(f"fill_gds: {name:10s}   {100 * overall:5.1f}%  {100 * worst[0]:5.1f}% at {worst[1].to_dtype(layout.dbu)}")
    if overall < DENSITY_LIMITS["global"] or worst[0] < DENSITY_LIMITS["window"]:
        failed.append(name)
if failed:
    print(f"WARNING fill_gds: below 35% global or 25% in a window: {', '.join(failed)}")

layout.write(out_gds)
print(f"fill_gds: wrote {out_gds} in {time.time() - start:.0f} s")
