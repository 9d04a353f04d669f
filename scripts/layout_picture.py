import os
import sys

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
def_file, png_file = sys.argv[1], sys.argv[2]

# cell and macro outlines only
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if "Metal" in properties.source or "Via" in properties.source:
        properties.visible = False
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1200, 760)
