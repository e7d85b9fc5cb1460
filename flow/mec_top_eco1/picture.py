"""A picture of a region of the routed top with the cells that the ECO added.

Cells are drawn as their outlines from the DEF and the LEFs: macros and
tiles outlined, unchanged cells grey, new cells red. Fill is left out.
"""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--start", required=True, help="cell names at the ECO's start, one a line")
parser.add_argument("--area", required=True, help="x0 y0 x1 y1 in um")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

sizes = {}
for lef in arguments.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# the start list holds the database's names, in which brackets are escaped
start = set()
for line in open(arguments.start):
    if line.strip():
        start.add(line.split()[0].strip("{}").replace("\\", ""))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("region")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["old", "new", "macro"], 1)}
units = None
counts = {"old": 0, "new": 0, "macro": 0}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
in_components = False
for line in open(arguments.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components:
        continue
    match = component.match(line)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if re.match(r"^(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = int(x) / units
    y0 = int(y) / units
    if "ASAP7" not in master:
        kind = "macro"
    elif name.replace("\\", "") in start:
        kind = "old"
    else:
        kind = "new"
    counts[kind] += 1
    box = db.DBox(x0, y0, x0 + width, y0 + height)
    if kind == "macro":
        top.shapes(layers[kind]).insert(db.DPath([db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.bottom),
                                                  db.DPoint(box.right, box.top), db.DPoint(box.left, box.top),
                                                  db.DPoint(box.left, box.bottom)], 0.6))
    else:
        top.shapes(layers[kind]).insert(box)

# drawn through a layout file, which the view loads with its own layers
drawing = arguments.output + ".gds"
layout.write(drawing)
view = lay.LayoutView()
view.load_layout(drawing, True)
view.max_hier()
colors = {1: (0xb0b0b0, 0x909090), 2: (0xe02020, 0xa00000), 3: (0x2060c0, 0x2060c0)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    fill, frame = colors[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 2 if properties.source_layer == 3 else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
x0, y0, x1, y1 = (float(value) for value in arguments.area.split())
view.zoom_box(db.DBox(x0, y0, x1, y1))
height = int(arguments.width * (y1 - y0) / (x1 - x0))
view.save_image(arguments.output, arguments.width, height)
os.remove(drawing)
print(f"cells drawn: {counts['old']} unchanged, {counts['new']} new, {counts['macro']} macros")
