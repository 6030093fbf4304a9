# ------------------------------------------------------------------------------
# eco_picture.py
# Picture of a metal fix's region, changed shapes marked
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/eco_picture.py -rd base=BASE.gds -rd eco=ECO.gds
#         -rd lyp=KIT.lyp -rd window=X1,Y1,X2,Y2 -rd png=OUT.png [-rd width=1200]
# The window is in um. Metals M1 to M5 of the fix are drawn faintly, and the
# shapes that differ from the base on those metals and their vias are drawn
# over them, in the colour of their layer.

import pya

picture_width = int(globals().get("width", "1200"))
x1, y1, x2, y2 = (float(value) for value in window.split(","))

layout = pya.Layout()
layout.read(eco)
base_layout = pya.Layout()
base_layout.read(base)
top = layout.top_cell()
base_top = base_layout.top_cell()
box = pya.DBox(x1, y1, x2, y2).to_itype(layout.dbu)

# Changed shapes of each layer within the window
colours = {}
view_layers = []
changed_total = 0
for info in list(layout.layer_infos()):
    base_index = base_layout.find_layer(info)
    index = layout.find_layer(info)
    eco_region = pya.Region(top.begin_shapes_rec_touching(index, box)) & pya.Region(box)
    base_region = pya.Region()
    if base_index is not None:
        base_region = pya.Region(base_top.begin_shapes_rec_touching(base_index, box)) & pya.Region(box)
    changed = eco_region ^ base_region
    if changed.is_empty():
        continue
    marker = layout.layer(pya.LayerInfo(info.layer, info.datatype + 1000, f"changed {info.layer}/{info.datatype}"))
    top.shapes(marker).insert(changed)
    changed_total += changed.count()
    view_layers.append((info, marker))

print(f"eco_picture: {changed_total} changed shapes on {len(view_layers)} layers in the window")
if changed_total == 0:
    raise RuntimeError("no shape differs from the base in the window")

view = pya.LayoutView()
view.show_layout(layout, True)
view.load_layer_props(lyp)
view.max_hier()

# Kit layer numbers of the metals and vias up to M5
names = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5"}
faint = {"M1": 0xe0e0e0, "M2": 0xcccccc, "M3": 0xd4e4f4, "M4": 0xb8d4ea, "M5": 0xd4eecd}
strong = {"M1": 0x525252, "M2": 0x000000, "M3": 0x3182bd, "M4": 0x08306b, "M5": 0x006d2c,
          "V1": 0xe6550d, "V2": 0xe6550d, "V3": 0xe6550d, "V4": 0xe6550d}

iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    word = names.get(node.source_layer, "") if node.source_datatype == 0 else ""
    node.visible = word in faint
    if word in faint:
        node.fill_color = faint[word]
        node.frame_color = faint[word]
        node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()

for info, marker in view_layers:
    word = names.get(info.layer, "")
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype + 1000}@1"
    colour = strong.get(word, 0xd62728)
    node.fill_color = colour
    node.frame_color = colour
    node.width = 3
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
height = int(picture_width * (y2 - y1) / (x2 - x1))
view.save_image(png, picture_width, height)
print(f"eco_picture: wrote {png}")
