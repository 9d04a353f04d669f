import os
import re
import sys

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
def_file, png_file = sys.argv[1], sys.argv[2]

lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

# The DEF's components come in as empty cells, so each takes its size from its LEF macro.
sizes = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = pya.Box(0, 0, round(float(width) / design.dbu), round(float(height) / design.dbu))

# outlines only: die, cells, fill and macros on layers of their own
picture = pya.Layout()
picture.dbu = design.dbu
frame = picture.create_cell("mmt")
layers = {name: picture.layer(number, 0) for number, name in enumerate(["die", "cell", "fill", "macro", "metal5"], 1)}
frame.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = design.cell(instance.cell_index).name
    if name not in sizes:
        continue
    if name.startswith("RM_IHPSG13"):
        kind = "macro"
    elif "fill" in name or "decap" in name:
        kind = "fill"
    else:
        kind = "cell"
    frame.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))

# Metal5 wiring of a routed DEF along the south edge, where the readout bus crosses the hit
# buffers; elsewhere it would hide the cells
south = pya.Region(pya.Box(top.bbox().left, top.bbox().bottom, top.bbox().right, round(170.0 / design.dbu)))
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.name == "Metal5" and info.datatype == 0:
        frame.shapes(layers["metal5"]).insert(pya.Region(top.shapes(index)) & south)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("mmt").cell_index(), index)
colours = {"die": 0x000000, "cell": 0x4a90c8, "fill": 0xdde8f0, "macro": 0x303030, "metal5": 0xe07020}
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 760)
