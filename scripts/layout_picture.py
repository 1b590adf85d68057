# ============================================================================
# layout_picture.py : small PNG of a placed or routed layout
# ============================================================================
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE.def -rd png_file=OUT.png

import os

import klayout.db as db
import klayout.lay as lay

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    f"{pdk}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{pdk}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{pdk}/sg13g2_io/lef/sg13g2_io.lef",
    f"{pdk}/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef",
]

# LEF views of cells, pads and SRAMs under the DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

view.save_image(png_file, 640, 640)
