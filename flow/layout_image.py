import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Layers shown, with their frame colours: cell outlines, macro bodies, M4 pins
# and the M7 straps
SHOWN = {
    (235, 0): 0x6a9f6a,
    (40, 3): 0x3050a0,
    (40, 251): 0xc03030,
    (70, 0): 0xb0b0b0,
}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--technology", required=True, help="KLayout technology file")
parser.add_argument("--layers", required=True, help="KLayout layer properties")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1500)
arguments = parser.parse_args()

# The LEF/DEF layer numbers come from the kit's technology file
technology = open(arguments.technology).read()
lefdef = technology[technology.index("<lefdef>"):]
mapping = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", lefdef).group(1)

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "DIEAREA"
options.lefdef_config.layer_map = db.LayerMap.from_string("\n".join(re.findall(r"'([^']*)'", mapping)))

view = lay.LayoutView()
view.load_layout(arguments.def_file, options, True)
view.load_layer_props(arguments.layers)
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in SHOWN
    if source in SHOWN:
        properties.frame_color = SHOWN[source]
        properties.fill_color = SHOWN[source]
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()

box = view.cellview(0).layout().top_cell().dbbox()
view.save_image(arguments.png, arguments.width, int(arguments.width * box.height() / box.width()))
