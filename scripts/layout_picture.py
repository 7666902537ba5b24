import argparse
import os

import klayout.db as db
import klayout.lay as lay


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

# def with its lefs, cells drawn as outlines
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_obstructions = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.def_file, options, True)
view.max_hier()

# cell and macro outlines, met4 straps and pins; rails and vias would cover the picture
shown = {"OUTLINE": "#404040", "met4": "#3070c0", "met4.PIN": "#c03030", "met3.PIN": "#c03030"}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = properties.source_name if properties.source_name else properties.name
    layer = properties.source.split("@")[0].strip()
    colour = next((value for key, value in shown.items() if layer.startswith(key + " ") or layer == key), None)
    properties.visible = colour is not None
    if colour:
        properties.dither_pattern = 1
        properties.width = 1
        properties.frame_color = int(colour[1:], 16)
    view.set_layer_properties(iterator, properties)
    iterator.next()

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image(arguments.png, arguments.width, height)
