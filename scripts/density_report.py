# ============================================================================
# density_report.py    Layer density of every window of the GDS
# ============================================================================

# Run as: $PYTHON_EXE scripts/density_report.py GDS REPORT
# The listing goes to REPORT and to the terminal. The exit code is 1 when a
# window or global figure lies outside the kit's limits.

import json
import multiprocessing
import os
import sys
import time

import klayout.db as db

WORKERS = int(os.environ.get("DENSITY_WORKERS", "4"))
PR_BOUNDARY = (189, 0)

# Layer sets as the kit's density deck joins them
LAYERS = {
    "Activ":     {"add": [(1, 0), (1, 20), (1, 22)], "cut": []},
    "Metal1":    {"add": [(8, 0), (8, 22)], "cut": [(8, 24)]},
    "Metal2":    {"add": [(10, 0), (10, 22)], "cut": [(10, 24)]},
    "Metal3":    {"add": [(30, 0), (30, 22)], "cut": [(30, 24)]},
    "Metal4":    {"add": [(50, 0), (50, 22)], "cut": [(50, 24)]},
    "Metal5":    {"add": [(67, 0), (67, 22)], "cut": [(67, 24)]},
    "TopMetal1": {"add": [(126, 0), (126, 22)], "cut": [(126, 24)]},
    "TopMetal2": {"add": [(134, 0), (134, 22)], "cut": [(134, 24)]},
}

# Rule names: global minimum and maximum, window size, window minimum and
# maximum. TopMetal1 and TopMetal2 have global rules only.
LIMITS = {
    "Activ":     ("AFil_g", "AFil_g1", "AFil_g_w", "AFil_g2", "AFil_g3"),
    "Metal1":    ("M1_j", "M1_k", "MFil_h_w", "MFil_h", "MFil_k"),
    "Metal2":    ("Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    "Metal3":    ("Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    "Metal4":    ("Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    "Metal5":    ("Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    "TopMetal1": ("TM1_c", "TM1_d", None, None, None),
    "TopMetal2": ("TM2_c", "TM2_d", None, None, None),
}


def fail(message):
    print(f"FAIL density_report: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage density_report.py GDS REPORT")
in_gds, report_file = sys.argv[1:]
if not os.path.isfile(in_gds):
    fail(f"input {in_gds} not found")

# ----------------------------------------------------------------------------
# Kit limits
# ----------------------------------------------------------------------------

# The deck takes its defaults first and the process values over them.
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
klayout_tech = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout")
rule_files = [os.path.join(klayout_tech, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
              os.path.join(klayout_tech, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
rules = {}
for path in rule_files:
    if not os.path.isfile(path):
        fail(f"rule values {path} not found")
    with open(path) as handle:
        rules.update(json.load(handle).get("drc_rules", {}))
for names in LIMITS.values():
    for name in names:
        if name is not None and name not in rules:
            fail(f"{name} not in the kit's rule values")

# ----------------------------------------------------------------------------
# Layout and windows
# ----------------------------------------------------------------------------

start = time.time()
layout = db.Layout()
layout.read(in_gds)
if len(layout.top_cells()) != 1:
    fail(f"{in_gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu

# The chip is the prBoundary drawing where there is one, else the extent.
boundary_index = layout.find_layer(*PR_BOUNDARY)
chip = db.Region()
if boundary_index is not None:
    chip.insert(top.begin_shapes_rec(boundary_index))
chip.merge()
chip_source = "prBoundary"
if chip.is_empty():
    chip = db.Region(top.bbox())
    chip_source = "extent"
chip_box = chip.bbox()
chip_area = chip.area()
print(f"density_report: read {in_gds} ({top.name}) in {time.time() - start:.0f} s, "
      f"chip {chip_box.to_dtype(dbu)} from the {chip_source}")


# Windows step by half their size from the lower-left corner, with a row and
# a column flush with the top and right edges where the steps miss them.
# Windows that reach past the chip are left out, as in the deck.
def window_list(size_um):
    size = int(round(size_um / dbu))
    step = size // 2
    count_x = max(1 + (chip_box.width() - size) // step, 1)
    count_y = max(1 + (chip_box.height() - size) // step, 1)
    right = chip_box.left + max(chip_box.width() - size, 0)
    upper = chip_box.bottom + max(chip_box.height() - size, 0)
    origins = [(chip_box.left + i * step, chip_box.bottom + j * step)
               for i in range(count_x) for j in range(count_y)]
    if chip_box.height() > size + (count_y - 1) * step:
        origins += [(chip_box.left + i * step, upper) for i in range(max(2, count_x))]
    if chip_box.width() > size + (count_x - 1) * step:
        origins += [(right, chip_box.bottom + j * step) for j in range(max(2, count_y))]
    if chip_box.width() > size or chip_box.height() > size:
        origins += [(right, upper), (right, upper + step)]
    boxes = []
    for x, y in origins:
        box = db.Box(x, y, x + size, y + size)
        if chip_box.contains(box.p1) and chip_box.contains(box.p2) and box not in boxes:
            boxes.append(box)
    return sorted(boxes, key=lambda box: (box.left, box.bottom))


window_sizes = sorted({rules[names[2]] for names in LIMITS.values() if names[2] is not None})
windows = [box for size in window_sizes for box in window_list(size)]
x_edges = sorted({edge for box in windows for edge in (box.left, box.right)} | {chip_box.left, chip_box.right})
y_edges = sorted({edge for box in windows for edge in (box.bottom, box.top)} | {chip_box.bottom, chip_box.top})
grid = [db.Box(x_low, y_low, x_high, y_high)
        for x_low, x_high in zip(x_edges, x_edges[1:])
        for y_low, y_high in zip(y_edges, y_edges[1:])]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Each layer set is merged and cut to the chip on every cell of the grid that
# the window edges make, in its own forked process.
def grid_areas(name):
    job_start = time.time()
    adds = [layout.find_layer(*pair) for pair in LAYERS[name]["add"]]
    cuts = [layout.find_layer(*pair) for pair in LAYERS[name]["cut"]]
    areas = []
    for box in grid:
        region = db.Region()
        for index in adds:
            if index is not None:
                region.insert(top.begin_shapes_rec_overlapping(index, box))
        region &= chip & db.Region(box)
        for index in cuts:
            if index is not None:
                region -= db.Region(top.begin_shapes_rec_overlapping(index, box))
        areas.append(region.area())
    missing = [f"{number}/{datatype}" for (number, datatype), index in zip(LAYERS[name]["add"], adds)
               if index is None]
    return name, areas, missing, time.time() - job_start


results = {}
with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
    for name, areas, missing, seconds in pool.imap_unordered(grid_areas, LAYERS):
        results[name] = areas
        note = f", no shapes on {' '.join(missing)}" if missing else ""
        print(f"density_report: {name} counted in {seconds:.0f} s{note}")

chip_parts = [(chip & db.Region(box)).area() for box in grid]

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

lines = [f"Density of {in_gds} ({top.name})",
         f"Chip {chip_box.to_dtype(dbu)} from the {chip_source}, {chip_area * dbu * dbu:.2f} um2",
         f"Limits from {rule_files[1]} over {rule_files[0]}",
         "",
         f"{'Layer':10s}  {'Area':6s}  {'Window origin (um)':>20s}  {'Density (%)':>11s}  "
         f"{'Min (%)':>7s}  {'Max (%)':>7s}  Result"]
failures = []


def judge(name, scope, origin, ratio, low, high):
    result = "pass"
    if ratio < low:
        result = "FAIL below"
    elif ratio > high:
        result = "FAIL above"
    lines.append(f"{name:10s}  {scope:6s}  {origin:>20s}  {100 * ratio:11.2f}  "
                 f"{100 * low:7.2f}  {100 * high:7.2f}  {result}")
    if result != "pass":
        failures.append(f"{name} {scope} {origin.strip() or 'chip'} {100 * ratio:.2f} % "
                        f"({'min' if ratio < low else 'max'} {100 * (low if ratio < low else high):.2f} %)")


for name, (global_min, global_max, size, window_min, window_max) in LIMITS.items():
    areas = results[name]
    judge(name, "global", "", sum(areas) / chip_area, rules[global_min], rules[global_max])
    if size is None:
        continue
    window_size = int(round(rules[size] / dbu))
    for box in windows:
        if box.width() != window_size:
            continue
        inside = [index for index, part in enumerate(grid) if box.contains(part.p1) and box.contains(part.p2)]
        ratio = sum(areas[index] for index in inside) / sum(chip_parts[index] for index in inside)
        origin = f"{box.left * dbu:.2f}, {box.bottom * dbu:.2f}"
        judge(name, "window", origin, ratio, rules[window_min], rules[window_max])

lines.append("")
if failures:
    lines += [f"FAIL density: {failure}" for failure in failures]
else:
    lines.append(f"PASS density: {len(windows)} windows and the chip within the limits on every layer")

text = "\n".join(lines) + "\n"
with open(report_file, "w") as handle:
    handle.write(text)
print(text, end="")
print(f"density_report: wrote {report_file} in {time.time() - start:.0f} s")
sys.exit(1 if failures else 0)
