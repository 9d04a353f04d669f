import os
import re
import sys

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
def_file, png_file = sys.argv[1], sys.argv[2]
revision_b_def = sys.argv[3] if len(sys.argv) > 3 else None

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

# tower pins and the first row, from the DEF text
def pins_and_rows(path, pattern):
    pins = []
    core_bottom = None
    with open(path) as text:
        for line in text:
            if line.startswith("ROW ") and core_bottom is None:
                core_bottom = int(line.split()[4])
            if line.startswith("PINS"):
                break
        name = None
        for line in text:
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and name and re.match(pattern, name):
                pins.append((int(match.group(2)), int(match.group(3))))
    return pins, core_bottom

tower = r"tower_(valid|ready|data)"
pins_a, core_bottom = pins_and_rows(def_file, tower)
pins_b = pins_and_rows(revision_b_def, tower)[0] if revision_b_def else []
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan.mk")) as settings:
    band_low, band_high = map(float, re.search(r"MMT_BUS_BAND\s*=\s*(\S+)\s+(\S+)", settings.read()).groups())

# outlines only: die, cells, fill, macros, the readout bus band and the tower pins
picture = pya.Layout()
picture.dbu = design.dbu
frame = picture.create_cell("mmt")
names = ["die", "fill", "cell", "macro", "band", "tower_a", "tower_b"]
layers = {name: picture.layer(number, 0) for number, name in enumerate(names, 1)}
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

if core_bottom is not None:
    frame.shapes(layers["band"]).insert(pya.Box(top.bbox().left, core_bottom + round(band_low / design.dbu),
                                                top.bbox().right, core_bottom + round(band_high / design.dbu)))

# DEF coordinates are in the DEF's own units, 1000 a micron here as in the layout
marker = round(12.0 / design.dbu)
for kind, pins in (("tower_a", pins_a), ("tower_b", pins_b)):
    for x, y in pins:
        frame.shapes(layers[kind]).insert(pya.Box(x - marker, y - marker, x + marker, y + marker))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("mmt").cell_index(), index)
colours = {"die": 0x000000, "cell": 0x4a90c8, "fill": 0xdde8f0, "macro": 0x505050,
           "band": 0xe07020, "tower_a": 0x20a020, "tower_b": 0xa020c0}
patterns = {"die": 1, "band": 1}
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = patterns.get(name, 0)
    properties.width = 3 if name == "band" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 760)
