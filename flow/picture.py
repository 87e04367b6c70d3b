# Placed layout picture

import re
import sys

import pya

missing = [name for name in ("def_file", "image", "lef_files") if name not in globals()]
if missing:
    print(f"ERROR: give -rd {' -rd '.join(name + '=...' for name in missing)}")
    sys.exit(1)

# Read the macro sizes and the placed components
# KLayout's LEF cells carry no box of their own here, so the boxes come from the LEF's
# SIZE and the DEF's placements, and the supply straps from the DEF as read.
sizes = {}
for lef in lef_files.split():
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
options.lefdef_config = config
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

definition = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
components = definition[definition.index("\nCOMPONENTS"):definition.index("END COMPONENTS")]
placements = re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        components, re.S)

# Draw a flat picture: die, cells, macros, upper straps and pins
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(index, 0, name) for index, name in
          enumerate(["die", "cells", "macros", "Metal5", "TopMetal1", "pins"], start=1)}
canvas.shapes(layers["die"]).insert(top.dbbox())
macros = 0
cells = 0
for master, x, y, orient in placements:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / units, int(y) / units
    box = pya.DBox(left, bottom, left + width, bottom + height)
    if master.startswith("RM_IHPSG13"):
        canvas.shapes(layers["macros"]).insert(box)
        macros += 1
    else:
        canvas.shapes(layers["cells"]).insert(box)
        cells += 1
for name in ("Metal5", "TopMetal1"):
    index = placed.find_layer(name)
    if index is not None:
        canvas.shapes(layers[name]).insert(top.shapes(index))
for name in ("Metal2.PIN", "Metal3.PIN"):
    index = placed.find_layer(name)
    if index is not None:
        canvas.shapes(layers["pins"]).insert(top.shapes(index))
print(f"{macros} macros, {cells} cells")

view = pya.LayoutView()
view.show_layout(picture, False)
view.add_missing_layers()
view.max_hier()

# Colour the layers
styles = {
    "die": (0x606060, 1),
    "cells": (0x4070c0, 0),
    "macros": (0x909090, 2),
    "Metal5": (0xd08020, 0),
    "TopMetal1": (0x20a050, 0),
    "pins": (0xd02020, 0),
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour, dither = styles[properties.source_name]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(top.dbbox().enlarged(20.0, 20.0))
view.save_image(image, 900, 620)
print(f"wrote {image}")
