# Draws the boxes written by scripts/layout_picture.tcl: macros with their names, standard cells
# merged into regions, the keep-out and the pins.
# Run as: klayout -zz -rd boxes_file=X.txt -rd png_file=X.png [-rd width=1200] -r scripts/layout_picture.py
import pya

picture = pya.Layout()
picture.dbu = 0.01
canvas = picture.create_cell("staghorn")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(
    ("die", "cell", "macro", "keepout", "pin", "label"), start=1)}

cells = pya.Region()
die = None
with open(boxes_file) as source:
    for line in source:
        kind, name, *corners = line.split()
        box = pya.DBox(*map(float, corners)).to_itype(picture.dbu)
        if kind == "die":
            die = box
            canvas.shapes(layers["die"]).insert(box)
        elif kind == "cell":
            cells.insert(box)
        elif kind == "macro":
            canvas.shapes(layers["macro"]).insert(box)
            label = name.split(".")[1] if name.count(".") >= 2 else name
            text = pya.Text(label, box.center().x, box.center().y)
            text.size = int(box.height() / 5)
            text.halign = pya.HAlign.HAlignCenter
            text.valign = pya.VAlign.VAlignCenter
            canvas.shapes(layers["label"]).insert(text)
        elif kind == "keepout":
            canvas.shapes(layers["keepout"]).insert(box)
        elif kind == "pin":
            centre = box.center()
            size = int(4.0 / picture.dbu)
            canvas.shapes(layers["pin"]).insert(pya.Box(centre.x - size, centre.y - size, centre.x + size, centre.y + size))

# Rows of cells merge into solid areas once each box is grown by half a row.
grow = int(2.0 / picture.dbu)
canvas.shapes(layers["cell"]).insert(cells.sized(grow).merged().sized(-grow))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "40")
index = view.show_layout(picture, False)
view.active_cellview().cell = canvas
view.clear_layers()
styles = {
    "die": (0xffffff, 0x000000, 1, 1),
    "cell": (0x8fb3de, 0x8fb3de, 0, 0),
    "macro": (0xe3b27a, 0x7a4d12, 2, 0),
    "keepout": (0xffffff, 0xd62728, 3, 1),
    "pin": (0x2ca02c, 0x2ca02c, 0, 0),
    "label": (0x000000, 0x000000, 1, 0),
}
for kind, (fill, frame, frame_width, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[kind]).layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = frame_width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
margin = 20.0
view.zoom_box(pya.DBox(die.left * picture.dbu - margin, die.bottom * picture.dbu - margin,
                       die.right * picture.dbu + margin, die.top * picture.dbu + margin))
image_width = int(globals().get("width", "1200"))
view.save_image(png_file, image_width, int(image_width * (die.height() + 2 * margin / picture.dbu) / (die.width() + 2 * margin / picture.dbu)))
