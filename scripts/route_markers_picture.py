"""Draw the router's markers over the placement (run by scripts/route_markers.py in klayout).

Cells are pale grey, RAMs blue, I/O pins black, the supply grid is left out. Each marker is drawn
as a square of at least 0.6 um so that one marker stays visible at the picture's scale.
"""
import json

import pya

data = json.load(open(geometry))  # noqa: F821 (set by klayout -rd)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("markers")
COLOURS = {"cells": 0xdddddd, "rams": 0x4060c0, "io": 0x000000, "outline": 0x000000,
           "clock_trunk": 0xff00ff, "clock_leaf": 0xaa00aa, "ram_pins": 0x00a0ff, "io_pins": 0x008000,
           "straps": 0xff8000, "corner": 0xff0000, "rest": 0xe00000}
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}


def box(values, grow=0.0):
    x0, y0, x1, y1 = values
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    half_x, half_y = max((x1 - x0) / 2, grow), max((y1 - y0) / 2, grow)
    return pya.DBox(cx - half_x, cy - half_y, cx + half_x, cy + half_y)


top.shapes(layers["outline"]).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in data["die"]]))
for values in data["cells"]:
    top.shapes(layers["cells"]).insert(box(values))
for values in data["rams"]:
    top.shapes(layers["rams"]).insert(box(values))
for values in data["io"]:
    top.shapes(layers["io"]).insert(box(values, 0.15))
for name, values in data["markers"]:
    top.shapes(layers[name]).insert(box(values, 0.3))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for name, colour in COLOURS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(name) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "outline" else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 900)  # noqa: F821
