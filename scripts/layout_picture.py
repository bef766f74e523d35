# Layout pictures from the GDS

import os
import sys

import pya

# GDS layers of the kit (layer, datatype)
METAL5 = (67, 0)
TOP_METAL1 = (126, 0)
PIN_LAYERS = [(8, 2), (10, 2), (30, 2), (50, 2), (67, 2)]
SUPPLY_PIN_LAYER = (126, 2)
BOUNDARY = (189, 4)
NET_PROPERTY = 1

# Picture layers in drawing order: name, fill, frame
STYLE = [
    ("cells", 0xdcdcdc, 0xdcdcdc),
    ("macros", 0xd8c79a, 0x6b5a2a),
    ("metal5_vss", 0x8fa8e8, 0x8fa8e8),
    ("metal5_vdd", 0xeb9a9a, 0xeb9a9a),
    ("top_vss", 0x2346b8, 0x2346b8),
    ("top_vdd", 0xcc2222, 0xcc2222),
    ("supply_pins", 0x202020, 0x202020),
    ("signal_pins", 0x00c040, 0x00c040),
    ("boundary", 0x404040, 0x404040),
]
METAL5_STYLE = [
    ("macros", 0xf2f2f2, 0x6b5a2a),
    ("metal5", 0x4070c0, 0x4070c0),
    ("boundary", 0x404040, 0x404040),
]


# Stop with exit status 2, which KLayout passes on only for a number
def give_up(message):
    print(f"LAYOUT PICTURE ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def variable(name):
    value = globals().get(name)
    if value is None:
        give_up(f"give -rd {name}=...")
    return value


def net_of(shape):
    value = shape.property(NET_PROPERTY)
    return "" if value is None else str(value)


# Square on the die edge nearest to a pin, inside the die
def marker(box, die, size):
    center = box.center()
    half = size // 2
    x = min(max(center.x, die.left + half), die.right - half)
    y = min(max(center.y, die.bottom + half), die.top - half)
    return pya.Box(x - half, y - half, x + half, y + half)


def render(layout, top, style, path, width):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame in style:
        layer = layout.find_layer(pya.LayerInfo(name))
        if layer is None:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source = f"{name}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = top.dbbox()
    height = round(width * box.height() / box.width())
    # Save without oversampling, which keeps the colors flat and the file small
    view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
    print(f"layout picture: wrote {path}, {width} by {height} px")


# Read the stream
gds = variable("gds")
picture = variable("picture")
metal5_picture = globals().get("metal5")
width = int(globals().get("width", 800))
if not os.path.isfile(gds):
    give_up(f"{gds} does not exist")
print(f"layout picture: reading {gds}")
source = pya.Layout()
source.read(gds)
top = source.top_cell()
dbu = source.dbu


def layer_of(pair):
    return source.find_layer(pya.LayerInfo(*pair))


def shapes_of(pair):
    layer = layer_of(pair)
    return [] if layer is None else top.shapes(layer).each()


# Take macro outlines and the standard-cell area from the placements
macros = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros.insert(box)
    else:
        cells.insert(box)
cells.merge()
print(f"layout picture: {macros.count()} macros")

# Sort the supply straps by net
straps = {key: pya.Region() for key in ("metal5_vdd", "metal5_vss", "top_vdd", "top_vss")}
for pair, prefix in ((METAL5, "metal5"), (TOP_METAL1, "top")):
    for shape in shapes_of(pair):
        net = net_of(shape)
        if net in ("VDD", "VSS"):
            straps[f"{prefix}_{net.lower()}"].insert(shape.polygon)
if straps["top_vdd"].is_empty() or straps["top_vss"].is_empty():
    give_up("no TopMetal1 shape carries the net name VDD or VSS")

# Outline the die as a frame one pixel wide
pixel = round(top.bbox().width() / width)
die = top.bbox()
for shape in shapes_of(BOUNDARY):
    die = shape.bbox()
boundary = pya.Region(die) - pya.Region(die.enlarged(-pixel, -pixel))

# Mark the pins with squares of a few pixels
signal_pins = pya.Region()
count = 0
for pair in PIN_LAYERS:
    for shape in shapes_of(pair):
        if not shape.is_text():
            signal_pins.insert(marker(shape.bbox(), die, 7 * pixel))
            count += 1
supply_pins = pya.Region()
for shape in shapes_of(SUPPLY_PIN_LAYER):
    if not shape.is_text():
        supply_pins.insert(marker(shape.bbox(), die, 9 * pixel))
print(f"layout picture: {count} signal pins, {supply_pins.count()} supply pins")

# Draw the block
layout = pya.Layout()
layout.dbu = dbu
picture_top = layout.create_cell(top.name)
regions = {
    "cells": cells,
    "macros": macros,
    "supply_pins": supply_pins,
    "signal_pins": signal_pins,
    "boundary": boundary,
}
regions.update(straps)
for name, _, _ in STYLE:
    picture_top.shapes(layout.layer(pya.LayerInfo(name))).insert(regions[name])
render(layout, picture_top, STYLE, picture, width)
print("layout picture: macros tan, cell area grey, VDD red and VSS blue (TopMetal1 dark, Metal5 light), "
      "signal pins green, supply pins black")

# Draw Metal5 alone, with the macro outlines for orientation
if metal5_picture:
    layout = pya.Layout()
    layout.dbu = dbu
    picture_top = layout.create_cell(top.name)
    metal5 = pya.Region(top.begin_shapes_rec(layer_of(METAL5)))
    metal5.merge()
    picture_top.shapes(layout.layer(pya.LayerInfo("macros"))).insert(macros)
    picture_top.shapes(layout.layer(pya.LayerInfo("metal5"))).insert(metal5)
    picture_top.shapes(layout.layer(pya.LayerInfo("boundary"))).insert(boundary)
    render(layout, picture_top, METAL5_STYLE, metal5_picture, width)
