# Renders a placed or routed DEF with its LEFs to a small PNG: the signal
# routing by layer, the macros' and blocks' obstructions in grey, and no
# supply straps, which would cover the picture.
# Usage: klayout -zz -r scripts/layout_picture.py -rd input=FILE.def -rd lefs=A.lef,B.lef -rd out=FILE.png
import os

import pya

SUPPLY_DATATYPE = 10
ROUTING = {12: 0xb0b0b0, 14: 0x3070ff, 16: 0x20a040, 18: 0xff9000, 20: 0xc030c0, 22: 0x00a0a0, 24: 0xe02020}
OBSTRUCTION = 3

options = pya.LoadLayoutOptions()
# KLayout reads a relative LEF path from the DEF's folder, and a LEF that it
# cannot find leaves its macros as empty cells with only a warning.
lef_files = [os.path.abspath(path) for path in lefs.split(",")]
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    raise RuntimeError("no such LEF: " + ", ".join(missing))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.special_routing_datatype = SUPPLY_DATATYPE

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(input, options, True)
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    layer = layers.current().source_layer
    datatype = layers.current().source_datatype
    props = layers.current().dup()
    props.visible = False
    if datatype == 0 and layer in ROUTING:
        props.visible = True
        props.fill_color = ROUTING[layer]
        props.frame_color = ROUTING[layer]
        props.dither_pattern = 1
    elif datatype == OBSTRUCTION and layer in (18, 22):
        props.visible = True
        props.fill_color = 0x606060
        props.frame_color = 0x606060
        props.dither_pattern = 1
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(out, 900, 780)
