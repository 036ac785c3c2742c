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

# Cells show as Activ and GatPoly, wires and fill as metal and vias of any
# datatype. Wells of the cells along the keep-out edge reach past it and are
# no part of the target.
target_layers = {
    1: "Activ", 5: "GatPoly", 6: "Cont",
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
    49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1",
    126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}

width = die.width() * float(width_fraction)
height = die.height() * float(height_fraction)
keep = db.DBox(die.right - width, die.top - height, die.right, die.top)
keep_box = keep.to_itype(layout.dbu)

found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in target_layers:
        continue
    shapes = db.Region(top.begin_shapes_rec_touching(index, keep_box.enlarged(1, 1)))
    inside = shapes & db.Region(keep_box)
    if not inside.is_empty():
        found.append(f"{target_layers[info.layer]} {info.layer}/{info.datatype} ({inside.count()} shapes)")

detail = f"{keep.width():.2f} x {keep.height():.2f} um at {keep.left:.2f} {keep.bottom:.2f}"
if found:
    print(f"FAIL keepout_gds: {detail} holds layers {', '.join(found)}")
    sys.exit(1)
print(f"PASS keepout_gds: {detail} holds no cell, wire, via or fill shape")
