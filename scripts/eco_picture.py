# Draws the area of an ECO: the routed layout around the cells that it added, which are outlined.
# Run as: klayout -zz -rd gds_file=X.gds -rd boxes_file=X.txt -rd png_file=X.png -r scripts/eco_picture.py
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
index = view.load_layout(gds_file, True)
view.max_hier()

# Metal2 to Metal5 and the cell outlines, as in the routed picture
colors = {10: 0x3060e0, 30: 0x20a040, 50: 0xe08020, 67: 0xc02040, 189: 0x808080}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    layer = props.source_layer
    props.visible = layer in colors and props.source_datatype == 0
    if props.visible:
        props.fill_color = colors[layer]
        props.frame_color = colors[layer]
        props.dither_pattern = 1 if layer == 189 else 0
        props.transparent = True
    view.set_layer_properties(layers, props)
    layers.next()

# ADDED CELLS
# Each added cell is drawn on a layer of its own, in black with a heavy frame, over the routing.
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marks = layout.layer(1000, 0)
area = pya.DBox()
with open(boxes_file) as source:
    for line in source:
        kind, name, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        top.shapes(marks).insert(box)
        area += box
mark = pya.LayerPropertiesNode()
mark.source = "1000/0@1"
mark.fill_color = 0x000000
mark.frame_color = 0x000000
mark.width = 2
mark.dither_pattern = 0
view.insert_layer(view.end_layers(), mark)

margin = 0.1 * max(area.width(), area.height()) + 10.0
view.zoom_box(area.enlarged(margin, margin))
view.save_image(png_file, 1092, 728)
