# ============================================================================
# check_keepout_gds.py    Keep-out corner of the GDS is empty
# ============================================================================

# Run as: $PYTHON_EXE scripts/check_keepout_gds.py GDS WIDTH_FRACTION HEIGHT_FRACTION
# The keep-out is the die's northeast corner, with those fractions of its
# width and height. Every drawn layer is searched, fill included.

import sys

import klayout.db as db

if len(sys.argv) != 4:
    print("FAIL keepout_gds: usage check_keepout_gds.py GDS WIDTH_FRACTION HEIGHT_FRACTION")
    sys.exit(1)
gds_file, width_fraction, height_fraction = sys.argv[1:]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
die = top.dbbox()

# The placement-and-routing boundary marks the die and is no metal.
boundary_layers = {(189, 0), (189, 4)}

width = die.width() * float(width_fraction)
height = die.height() * float(height_fraction)
keep = db.DBox(die.right - width, die.top - height, die.right, die.top)
keep_box = keep.to_itype(layout.dbu)

found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in boundary_layers:
        continue
    shapes = db.Region(top.begin_shapes_rec_touching(index, keep_box.enlarged(1, 1)))
    inside = shapes & db.Region(keep_box)
    if not inside.is_empty():
        found.append(f"{info.layer}/{info.datatype} ({inside.count()} shapes)")

detail = f"{keep.width():.2f} x {keep.height():.2f} um at {keep.left:.2f} {keep.bottom:.2f}"
if found:
    print(f"FAIL keepout_gds: {detail} holds layers {', '.join(found)}")
    sys.exit(1)
print(f"PASS keepout_gds: {detail} holds no shape on any layer")
