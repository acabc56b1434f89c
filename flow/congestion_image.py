# layout picture of a DEF with the overflowing gcells of a global routing congestion report in red
import os
import re
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
macros = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_sram_macros/lef/"

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    platform + "sky130_fd_sc_hd.tlef",
    platform + "sky130_fd_sc_hd_merged.lef",
    macros + "sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    macros + "sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]

view = pya.LayoutView()
index = view.load_layout(os.environ["DINT_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# only the macro and cell outlines stay visible
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source_name.split(".")[0]
    node.visible = name.startswith(("OUTLINE", "prBoundary", "areaid"))
    view.set_layer_properties(layers, node)
    layers.next()

# overflowing gcells
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marker = layout.layer(pya.LayerInfo(1000, 0, "overflow"))
pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
count = 0
with open(os.environ["DINT_CONGESTION"]) as report:
    for match in pattern.finditer(report.read()):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        top.shapes(marker).insert(pya.DBox(x0, y0, x1, y1))
        count += 1
if count == 0:
    raise SystemExit("congestion_image: no congestion region in " + os.environ["DINT_CONGESTION"])

node = pya.LayerPropertiesNode()
node.source = "1000/0@%d" % (index + 1)
node.fill_color = 0xff0000
node.frame_color = 0xff0000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
view.add_missing_layers()

view.zoom_fit()
view.save_image(os.environ["DINT_PNG"], 1600, 1000)
print("congestion_image: %d regions" % count)
