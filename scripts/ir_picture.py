# klayout -zz -r scripts/ir_picture.py -rd data=JSON -rd out=PNG, with JSON from ir_report.py

import json

import pya

with open(data) as stream:
    drop_map = json.load(stream)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
die = drop_map["die"]
step = drop_map["step"]
limit = drop_map["limit_pct"] / 100.0 * drop_map["supply"]
width = die[2] - die[0]
gap = 30.0

# blue to red in equal steps up to the limit, dark red above it
levels = 10
colours = []
for level in range(levels):
    share = level / (levels - 1)
    red = int(255 * min(1.0, 2 * share))
    blue = int(255 * min(1.0, 2 * (1 - share)))
    green = int(255 * (1 - abs(2 * share - 1)))
    colours.append((red << 16) | (green << 8) | blue)
colours.append(0x7f0000)
shapes = [layout.layer(level + 1, 0) for level in range(len(colours))]

outline = layout.layer(100, 0)
macros = layout.layer(101, 0)
labels = layout.layer(102, 0)
scale = layout.layer(103, 0)
own_pads = layout.layer(104, 0)
other_pads = layout.layer(105, 0)
feeds = layout.layer(106, 0)


def frame(layer, x0, y0, x1, y1, width):
    top.shapes(layer).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1),
                                        pya.DPoint(x0, y0)], width))


def text(layer, string, x, y, size, rotate=False):
    label = pya.DText(string, pya.DTrans(pya.DTrans.R90 if rotate else pya.DTrans.R0, pya.DVector(x, y)))
    label.size = size
    top.shapes(layer).insert(label)
    return label


# one panel a rail, side by side
for panel, rail in enumerate(drop_map["rails"]):
    dx = panel * (width + gap)
    for i, j, drop in rail["bins"]:
        level = len(colours) - 1 if drop > limit else min(levels - 1, int(levels * drop / limit))
        top.shapes(shapes[level]).insert(pya.DBox(dx + die[0] + i * step, die[1] + j * step,
                                                  dx + die[0] + (i + 1) * step, die[1] + (j + 1) * step))
    frame(outline, dx + die[0], die[1], dx + die[2], die[3], 0.6)
    for macro, drop in zip(drop_map["macros"], rail["macros"]):
        x0, y0, x1, y1 = macro["box"]
        level = len(colours) - 1 if drop > limit else min(levels - 1, int(levels * drop / limit))
        top.shapes(shapes[level]).insert(pya.DBox(dx + x0, y0, dx + x1, y1))
        frame(macros, dx + x0, y0, dx + x1, y1, 0.4)
        short = macro["name"].split(".")[1] if "." in macro["name"] else macro["name"]
        short = short.removeprefix("u_")
        label = text(labels, short, dx + (x0 + x1) / 2, (y0 + y1) / 2, min(3.0, 0.9 * max(x1 - x0, y1 - y0) / len(short)),
                     x1 - x0 < 20)
        label.halign = pya.DText.HAlignCenter
        label.valign = pya.DText.VAlignCenter
    for pad in drop_map["pads"]:
        x0, y0, x1, y1 = pad["box"]
        frame(own_pads if pad["net"] == rail["net"] else other_pads, dx + x0, y0, dx + x1, y1, 0.8)
    for x, y in rail["feeds"]:
        top.shapes(feeds).insert(pya.DBox(dx + x - 0.6, y - 0.6, dx + x + 0.6, y + 0.6))
    x, y, drop = rail["worst"]
    frame(labels, dx + x - 2, y - 2, dx + x + 2, y + 2, 0.5)
    text(labels, f"worst {1e3 * drop:.1f} mV", dx + x + 3, y + 4, 3.0)
    text(scale, f"{rail['net']}, {rail['verdict']}", dx + die[0], die[3] + 3, 4.0)

# scale beside the panels, one box a level, labelled in mV at the judged power
left = die[2] + (len(drop_map["rails"]) - 1) * (width + gap) + 8
height = (die[3] - die[1]) / (len(colours) + 2)
for level in range(len(colours)):
    bottom = die[1] + level * height
    top.shapes(shapes[level]).insert(pya.DBox(left, bottom, left + 8, bottom + height))
    string = f"> {1e3 * limit:.1f} mV" if level == levels else f"{1e3 * limit * level / levels:.1f} mV"
    top.shapes(scale).insert(pya.DText(string, pya.DTrans(pya.DVector(left + 10, bottom + height / 2))))
frame(own_pads, left, die[1] + (len(colours) + 0.3) * height, left + 8, die[1] + (len(colours) + 1.1) * height, 0.8)
text(scale, "bump pad of the rail", left + 10, die[1] + (len(colours) + 0.7) * height, 3.0)
frame(other_pads, left, die[1] + (len(colours) + 1.3) * height, left + 8, die[1] + (len(colours) + 2.1) * height, 0.8)
text(scale, "pad of the other rail", left + 10, die[1] + (len(colours) + 1.7) * height, 3.0)
title = (f"static drop at {drop_map['scale']:g} x full load, limit {1e3 * limit:.1f} mV ({drop_map['limit_pct']:.1f}%), "
         f"{drop_map['pad_um']:g} um pads, feed points as dots")
text(scale, title, die[0], die[3] + 13, 3.4)
text(scale, f"from {drop_map['source']}", die[0], die[3] + 9, 2.6)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "3")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.show_layout(layout, False)
view.clear_layers()
for level, colour in enumerate(colours):
    node = pya.LayerPropertiesNode()
    node.source = f"{level + 1}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
for source, colour, width_px in (("100/0", 0x000000, 2), ("101/0", 0x000000, 1), ("102/0", 0x000000, 1),
                                 ("103/0", 0x000000, 1), ("104/0", 0x000000, 2), ("105/0", 0x808080, 1),
                                 ("106/0", 0x000000, 1)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if source != "106/0" else 0
    node.width = width_px
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 5, die[1] - 5, left + 75, die[3] + 17))
view.save_image(out, 1400, 900)
