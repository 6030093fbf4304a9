# ------------------------------------------------------------------------------
# layout_picture.py
# Render a layout's GDS to a small PNG
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=IN.gds -rd lyp=KIT.lyp
#         -rd png=OUT.png [-rd width=800] [-rd upto=M7]

import pya

picture_width = int(globals().get("width", "800"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Only the routing metals, in solid colours, so the floorplan reads through
colours = {
    "M2 drawing": 0xb0b0b0,
    "M3 drawing": 0x9ecae1,
    "M4 drawing": 0x3182bd,
    "M5 drawing": 0x31a354,
    "M6 drawing": 0xe6550d,
    "M7 drawing": 0xde2d26,
    "M8 drawing": 0x756bb1,
    "M9 drawing": 0x636363,
}
# The power sheets on M8 and M9 would hide the floorplan, so a picture may stop below them
highest = globals().get("upto", "M9")
order = ["M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
colours = {name: colour for name, colour in colours.items()
           if order.index(name.split()[0]) <= order.index(highest)}

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.name.split(None, 3)[-1] if properties.name else ""
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        properties.transparent = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Picture of the die outline, at the layout's own aspect ratio
outline = view.active_cellview().cell.dbbox()
picture_height = int(picture_width * outline.height() / outline.width())
view.zoom_box(outline)
view.save_image(png, picture_width, picture_height)
