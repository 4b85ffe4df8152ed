import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file, png_file = sys.argv[1], sys.argv[2]

# lef views of the cells and macros, read with the def
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(png_file, 900, 660)
