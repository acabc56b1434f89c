# layout picture of a DEF: macros, cells and pins, with the power grid and upper metals hidden
import os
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
view.load_layout(os.environ["DINT_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

hidden = ("met4", "met5", "via3", "via4")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    if node.source_name.split(".")[0].startswith(hidden) or node.name.startswith(hidden):
        node.visible = False
        view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["DINT_PNG"], 1600, 1000)
