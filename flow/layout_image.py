# ============================================================================
# layout_image.py    PNG of a placed layout from its DEF
# ============================================================================

import os

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
lefs += os.environ["ADDITIONAL_LEFS"].split()

technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, int(width), int(float(width) / 1.6))
