import argparse
import re

import klayout.db as db
import klayout.lay as lay


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

# unit colours, first match wins
groups = [
    ("feedforward lanes", r"u_equalizer\.g_ffe", 0x2060c0),
    ("feedback lanes", r"u_equalizer\.g_dfe", 0x40a040),
    ("equalizer", r"u_equalizer", 0x80c0e0),
    ("front end", r"u_(derotator|nco|input_stage)", 0xe0a020),
    ("slicer and fit", r"u_(slicer|fit_engine)", 0xc03030),
    ("capture and registers", r"u_(capture|regfile|apb_bridge|output_stage)", 0x9040c0),
    ("other", r".", 0xa0a0a0),
]
macro_colour = 0x202020

# cell sizes
sizes = {}
for path in arguments.lef:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# placed components
text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
component = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(groups)}
macro_layer = layout.layer(100, 0)
top.shapes(layout.layer(101, 0)).insert(db.DBox(die[0], die[1], die[2], die[3]))

for name, master, x, y, orientation in component.findall(section):
    if master not in sizes or "tap" in master or "fill" in master or "decap" in master:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if master.startswith("sky130_sram"):
        top.shapes(macro_layer).insert(box)
        continue
    label = next(group for group, pattern, _ in groups if re.match(pattern, name.replace("\\", "")))
    top.shapes(layers[label]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for (name, _, colour), number in zip(groups, range(1, len(groups) + 1)):
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
for number, colour, pattern in ((100, macro_colour, 1), (101, 0x000000, 1)):
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
box = db.DBox(die[0], die[1], die[2], die[3])
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.02))
height = max(1, round(arguments.width * box.height() * 1.04 / (box.width() * 1.02)))
view.save_image(arguments.png, arguments.width, height)
