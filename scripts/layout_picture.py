import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_file = sys.argv[1]
picture = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# a DEF is drawn through the technology, cell and macro LEFs
pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/sg13g2_tech.lef",
    platform + "/sg13g2_stdcell.lef",
    pdk + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    pdk + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(picture, width, height, 0, 0, 0, box, False)
