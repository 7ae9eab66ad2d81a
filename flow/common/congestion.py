# Picture of a level's global-route congestion over its die and macros
# klayout -zz -r congestion.py -rd def_file=F -rd report=R -rd macro_lefs="L ..." -rd image=I -rd pixels=N

import re

import pya

text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


top.shapes(die_layer).insert(box(*die))

# macro outlines from the placed components, with the LEFs' sizes
sizes = {}
for lef in macro_lefs.split():
    lef_text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S):
        sizes[name] = (float(width), float(height))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = r"- (\S+) (\S+)\s*(?:\+ \w+ )*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
for name, master, x, y, orient in re.findall(pattern, components):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x0 = float(x) / scale
        y0 = float(y) / scale
        top.shapes(macro_layer).insert(box(x0, y0, x0 + width, y0 + height))

# gcell edges over their capacity, one layer for each step of excess tracks
levels = [(1, 0x9ecae1), (2, 0x6baed6), (3, 0xfdae6b), (4, 0xf16913), (6, 0xcb181d)]
level_layers = [layout.layer(10 + index, 0) for index in range(len(levels))]
counts = [0] * len(levels)
excess = None
for line in open(report):
    found = re.search(r"congestion:(\d+)", line)
    if found:
        excess = int(found.group(1))
        continue
    found = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)", line)
    if found and excess is not None:
        index = max(i for i, (low, _) in enumerate(levels) if excess >= low) if excess >= 1 else None
        if index is not None:
            top.shapes(level_layers[index]).insert(box(*[float(v) for v in found.groups()]))
            counts[index] += 1
        excess = None

view = pya.LayoutView()
drawing = image + ".gds"
layout.write(drawing)
view.load_layout(drawing, True)
view.clear_layers()
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")


def show(layer, color, fill):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


show(1, 0x000000, False)
show(2, 0x808080, False)
for position, (_, color) in enumerate(levels):
    show(10 + position, color, True)
view.zoom_box(box(*die).enlarged(2, 2))
width = int(pixels)
height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(image, width, height)
import os

os.remove(drawing)
print("congestion: gcell edges by excess tracks " + ", ".join(
    f"{low}{'+' if i == len(levels) - 1 else ''}: {count}" for i, ((low, _), count) in enumerate(zip(levels, counts))))
