import pya

WIDTH = 2400
MARGIN = 4.0
TEXT_HEIGHT = 7.0
PANEL_GAP = 13.0

# Bands of the share of a gcell's capacity in use, by their upper end
BANDS = [
    ("unused", "#dde3ea", 0.0),
    ("up to 50 %", "#6a9fd8", 0.5),
    ("50 to 80 %", "#5cb85c", 0.8),
    ("80 to 100 %", "#f0ad2e", 1.0),
]
OVER = ("over capacity", "#d62728")
BLOCKED = ("no capacity", "#4d4d4d")
KEYS = [(label, colour) for label, colour, _ in BANDS] + [OVER, BLOCKED]
OUTLINE = "#707070"
INK = "#202020"


def band_of(usage, capacity):
    if capacity == 0:
        return len(KEYS) - 1 if usage == 0 else len(BANDS)
    for band, (_, _, limit) in enumerate(BANDS):
        if usage <= limit * capacity:
            return band
    return len(BANDS)


# TABLE
# klayout -rd sets table and picture.
die = None
partitions = []
layers = []
with open(table) as lines:
    for line in lines:
        words = line.split()
        if words[0] == "die":
            die = pya.Box(*map(int, words[1:5]))
        elif words[0] == "partition":
            partitions.append((words[1], pya.Box(*map(int, words[2:6]))))
        elif words[0] == "layer":
            layers.append({"name": words[1], "direction": words[2], "cells": []})
        else:
            box = pya.Box(*map(int, words[0:4]))
            layers[-1]["cells"].append((box, float(words[4]), float(words[5])))
if die is None or not layers or not all(layer["cells"] for layer in layers):
    raise RuntimeError(f"channel map: {table} holds no gcells")

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("channel_map")
key_layers = [layout.layer(index + 1, 0) for index in range(len(KEYS))]
outline_layer = layout.layer(20, 0)
text_layer = layout.layer(21, 0)
label_layer = layout.layer(22, 0)
generator = pya.TextGenerator.default_generator()


def text(words, x, y, layer, centred=False):
    region = generator.text(words, layout.dbu, TEXT_HEIGHT)
    width = region.bbox().width() * layout.dbu
    if centred:
        x -= width / 2
        y -= TEXT_HEIGHT / 2
    top.shapes(layer).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))
    return width


# PANELS
panel_pitch = die.height() * layout.dbu + TEXT_HEIGHT + PANEL_GAP
for index, layer in enumerate(layers):
    shift = pya.Vector(0, -round(index * panel_pitch / layout.dbu))
    regions = [pya.Region() for _ in KEYS]
    for box, usage, capacity in layer["cells"]:
        regions[band_of(usage, capacity)].insert(box.moved(shift))
    for region, target in zip(regions, key_layers):
        top.shapes(target).insert(region.merged())
    top.shapes(outline_layer).insert(pya.Polygon(die.moved(shift)))
    for name, box in partitions:
        top.shapes(outline_layer).insert(pya.Polygon(box.moved(shift)))
        centre = box.moved(shift).center()
        text(name, centre.x * layout.dbu, centre.y * layout.dbu, label_layer, centred=True)
    over = sum(1 for _, usage, capacity in layer["cells"] if usage > capacity)
    title = f"{layer['name']}  {layer['direction']}  {over} gcells over capacity"
    text(title, 0, (die.top + shift.y) * layout.dbu + 2.0, text_layer)

# LEGEND
legend_y = -(len(layers) - 1) * panel_pitch - PANEL_GAP - TEXT_HEIGHT
x = 0.0
for (label, _), target in zip(KEYS, key_layers):
    top.shapes(target).insert(pya.DBox(x, legend_y, x + 8.0, legend_y + TEXT_HEIGHT).to_itype(layout.dbu))
    x += 20.0 + text(label, x + 10.0, legend_y, text_layer)
text("share of the gcell's tracks in use, partitions left out", x + 10.0, legend_y, label_layer)

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()


def show(target, fill, frame):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(target).layer}/0"
    properties.frame_color = int(frame[1:], 16)
    properties.width = 1
    if fill:
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
    else:
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)


for (_, colour), target in zip(KEYS, key_layers):
    show(target, colour, colour)
show(outline_layer, None, OUTLINE)
show(text_layer, INK, INK)
show(label_layer, OUTLINE, OUTLINE)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
area = top.dbbox().enlarged(MARGIN, MARGIN)
height = round(WIDTH * area.height() / area.width())
view.save_image_with_options(picture, WIDTH, height, 0, 1, 0, area, False)
print(f"channel map picture: {picture}, {WIDTH} x {height}")
