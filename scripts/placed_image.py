# Layout picture of a database before GDS

# Run as: klayout -zz -r scripts/placed_image.py -rd def=DEF -rd png=PNG
# The DEF is written by openroad's write_def from a stage database, and the
# kit's LEF views give the cells and macros their shapes.
import os

import pya

platform = "/opt/orfs/flow/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# Read the DEF with the technology, cell and macro views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    sram + "/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
]
config.produce_routing = False
config.produce_special_routing = True
options.lefdef_config = config

# Draw it with the kit's layer colours
view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, 0)
view.load_layer_props(platform + "/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png, 900, 600)
print(f"placed image: wrote {png}")
