# ============================================================================
# break_fill.py    GDS copy with the north-east window's fill removed
# ============================================================================

# Run as: $PYTHON_EXE scripts/break_fill.py IN_GDS OUT_GDS

import os
import sys

import klayout.db as db

FILLER_DATATYPE = 22
WINDOW = 800.0


def fail(message):
    print(f"FAIL break_fill: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage break_fill.py IN_GDS OUT_GDS")
in_gds, out_gds = sys.argv[1:]
if not os.path.isfile(in_gds):
    fail(f"input {in_gds} not found")

layout = db.Layout()
layout.read(in_gds)
top = layout.top_cell()
die = top.bbox()
size = int(round(WINDOW / layout.dbu))
window = db.Box(die.right - size, die.top - size, die.right, die.top)

placements = {}
for cell in layout.each_cell():
    for instance in cell.each_inst():
        placements[instance.cell_index] = placements.get(instance.cell_index, 0) + instance.size()

# Fill lies in the top cell or in cells placed once, so each shape can be
# deleted where it is drawn.
removed = 0
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != FILLER_DATATYPE:
        continue
    shapes = top.begin_shapes_rec_overlapping(index, window)
    doomed = []
    while not shapes.at_end():
        if shapes.cell_index() != top.cell_index() and placements.get(shapes.cell_index(), 0) != 1:
            fail(f"fill cell {layout.cell(shapes.cell_index()).name} is placed more than once")
        doomed.append(shapes.shape())
        shapes.next()
    for shape in doomed:
        shape.delete()
    removed += len(doomed)

if removed == 0:
    fail(f"no fill found in the window {window.to_dtype(layout.dbu)}")
layout.write(out_gds)
print(f"break_fill: {removed} fill shapes removed from {window.to_dtype(layout.dbu)}, wrote {out_gds}")
