import os
import pya

kit = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [kit + name for name in (
    "sg13g2_tech.lef", "sg13g2_stdcell.lef",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# The supply straps and rails would hide the cells, so only cell outlines, pins and the
# keep-out's blockages are drawn.
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    name = props.source_name or props.name or ""
    if name.startswith(("TopMetal", "Metal5", "Metal1", "Metal4")) or ".NET" in props.source:
        props.visible = False
        view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(png_file, 1560, 1040)
