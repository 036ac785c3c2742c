# ============================================================================
# cell_activ.py    Activ area of each cell layout and window rule
# ============================================================================

# Run as: $PYTHON_EXE scripts/cell_activ.py OUT_TABLE GDS...

import json
import os
import sys

import klayout.db as db

ACTIV = (1, 0)
OUTLINES = [(189, 4), (189, 0)]
STDCELL_PREFIX = "sg13g2_"


def fail(message):
    print(f"FAIL cell_activ: {message}")
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage cell_activ.py OUT_TABLE GDS...")
out_table, gds_files = sys.argv[1], sys.argv[2:]

# ----------------------------------------------------------------------------
# Window rule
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
for name in ("AFil_g2", "AFil_g_w"):
    if name not in rules:
        fail(f"{name} not in the kit's rule values")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Of the SRAM layouts only the top cell is read. Activ is clipped to the
# cell outline, because the well ties under the rails reach over the row
# edge and would be counted twice between rows.
lines = [f"rule window {rules['AFil_g_w']:g}", f"rule activ_min {rules['AFil_g2']:g}"]
for path in gds_files:
    if not os.path.isfile(path):
        fail(f"layout {path} not found")
    layout = db.Layout()
    layout.read(path)
    activ = layout.find_layer(*ACTIV)
    if activ is None:
        fail(f"{path} holds no Activ")
    outline_layers = [layout.find_layer(*pair) for pair in OUTLINES]
    tops = {cell.cell_index() for cell in layout.top_cells()}
    for cell in layout.each_cell():
        if not cell.name.startswith(STDCELL_PREFIX) and cell.cell_index() not in tops:
            continue
        outline = None
        for index in outline_layers:
            if index is not None and not cell.bbox_per_layer(index).empty():
                outline = cell.bbox_per_layer(index)
                break
        if outline is None:
            outline = cell.bbox()
        region = db.Region(cell.begin_shapes_rec(activ)) & db.Region(outline)
        lines.append(f"cell {cell.name} {region.area() * layout.dbu ** 2:.4f}")

if len(lines) == 2:
    fail("no cell layouts read")
with open(out_table, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"cell_activ: {len(lines) - 2} cells from {len(gds_files)} layouts written to {out_table}")
