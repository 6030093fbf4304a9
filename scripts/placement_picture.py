# ------------------------------------------------------------------------------
# placement_picture.py
# Placed cells of a DEF, spare groups marked
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/placement_picture.py -rd def=IN.def
#         -rd lefs="A.lef B.lef" -rd png=OUT.png [-rd width=1200]

import os
import re

import pya

picture_width = int(globals().get("width", "1200"))

# Cell sizes
sizes = {}
for lef in lefs.split():
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Components and die
units = 1000
die = None
cells = []
with open(globals()["def"]) as text:
    inside = False
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[-2] / units, numbers[-1] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if found:
                name, master, x, y, orient = found.groups()
                cells.append((name, master, int(x) / units, int(y) / units, orient))

if die is None or not cells:
    raise RuntimeError("no die area or no placed component in the DEF")


# Layers by kind
def kind(name, master):
    if name.startswith("spare_") and ("_hold_" in name):
        return "tie"
    if name.startswith("spare_"):
        return "spare"
    if master not in sizes:
        raise RuntimeError(f"no size for {master}")
    if sizes[master][1] > 1.0:
        return "macro"
    if re.match(r"(SDF|DFF|DLL|DHL|ASYNC)", master):
        return "register"
    return "cell"


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
colours = {"cell": 0xd0d0d0, "register": 0x7f7f7f, "macro": 0x3182bd, "spare": 0xe6001a, "tie": 0xff9900}
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}
outline = layout.layer(100, 0)
top.shapes(outline).insert(pya.DBox(*die))
for name, master, x, y, orient in cells:
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    grown = 0.4 if name.startswith("spare_") else 0.0
    top.shapes(layers[kind(name, master)]).insert(pya.DBox(x - grown, y - grown, x + width + grown, y + height + grown))

scratch = png + ".gds"
layout.write(scratch)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, 0)
view.max_hier()
numbers = {list(colours).index(name) + 1: colour for name, colour in colours.items()}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    if number in numbers:
        properties.fill_color = numbers[number]
        properties.frame_color = numbers[number]
        properties.dither_pattern = 0
    else:
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
height = int(picture_width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(png, picture_width, height)
os.remove(scratch)
print(f"placement picture: {len(cells)} cells, {sum(1 for c in cells if c[0].startswith('spare_'))} spare cells")
