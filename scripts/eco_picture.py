# Draws the area of an ECO from its GDS: cell outlines, with the added gates in red and the added
# tie cells in blue. The view is framed on the gates, so ties placed farther away may fall outside.
# Run as: klayout -zz -rd gds_file=X.gds -rd boxes_file=X.txt -rd png_file=X.png -r scripts/eco_picture.py
import pya

WIDTH = 1092
HEIGHT = 728

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
index = view.load_layout(gds_file, True)
view.max_hier()

# Only the cell and macro outlines (prBoundary, 189/4) are drawn. At this scale the routing would
# hide the cells.
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    props.visible = props.source_layer == 189 and props.source_datatype == 4
    props.frame_color = 0xa0a0a0
    props.fill_color = 0xf0f0f0
    props.dither_pattern = 1
    view.set_layer_properties(layers, props)
    layers.next()

# ADDED CELLS
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marks = {"gate": (layout.layer(1000, 0), 0xd02020), "tie": (layout.layer(1001, 0), 0x2040d0)}
gates = pya.DBox()
with open(boxes_file) as source:
    for line in source:
        master, name, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        kind = "tie" if master.startswith("sg13g2_tie") else "gate"
        top.shapes(marks[kind][0]).insert(box)
        if kind == "gate":
            gates += box
for number, (layer, color) in enumerate(marks.values()):
    mark = pya.LayerPropertiesNode()
    mark.source = f"{1000 + number}/0@1"
    mark.fill_color = color
    mark.frame_color = color
    mark.width = 2
    mark.dither_pattern = 0
    view.insert_layer(view.end_layers(), mark)

# The frame holds every added gate and has the picture's proportions
area = gates.enlarged(20.0, 20.0)
if area.width() * HEIGHT < area.height() * WIDTH:
    area = area.enlarged((area.height() * WIDTH / HEIGHT - area.width()) / 2, 0)
else:
    area = area.enlarged(0, (area.width() * HEIGHT / WIDTH - area.height()) / 2)
view.zoom_box(area)
view.save_image(png_file, WIDTH, HEIGHT)
