import re

import pya

# SIZES
# Each master's outline from the kit's LEFs.
sizes = {}
for lef in lefs.split():
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# PLACEMENT
# Instances, keep-outs and signal pins from the placed DEF. Standard cells are
# light, taps darker and macros dark.
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
names = ["die", "keep-out", "cells", "taps", "macros", "pins"]
layers = {name: picture.layer(index, 0, name) for index, name in enumerate(names)}


def box(x0, y0, x1, y1):
    return pya.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


canvas.shapes(layers["die"]).insert(box(*die))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for master, x, y, orient in re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(x) / units
    y = float(y) / units
    layer = "macros" if master.startswith("fake") else "taps" if master.startswith("TAPCELL") else "cells"
    canvas.shapes(layers[layer]).insert(box(x, y, x + width, y + height))

blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
for corners in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
    canvas.shapes(layers["keep-out"]).insert(box(*[float(value) / units for value in corners]))

pins = text[text.index("\nPINS"):text.index("END PINS")]
for pin in pins.split("\n- ")[1:]:
    if "USE POWER" in pin or "USE GROUND" in pin:
        continue
    found = re.search(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \).*?PLACED \( (\S+) (\S+) \)", pin, re.S)
    if found:
        x0, y0, x1, y1, x, y = [float(value) / units for value in found.groups()]
        canvas.shapes(layers["pins"]).insert(box(x + x0 - 0.3, y + y0 - 0.3, x + x1 + 0.3, y + y1 + 0.3))

# IMAGE
# The layer inserted last is drawn on top.
colours = {"die": 0xffffff, "keep-out": 0xe0e0e0, "cells": 0x9ecae1, "taps": 0x4292c6, "macros": 0x404040, "pins": 0xd7301f}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, name in enumerate(names):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = colours[name]
    properties.frame_color = 0x000000 if name == "die" else colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(size), int(size))
