import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()

# Metal1 carries the rails and TopMetal1 the straps, which would cover the signal routing,
# so only Metal2 to Metal5 and the cell and macro outlines are drawn.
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
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(png_file, 1092, 728)
