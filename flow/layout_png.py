# ============================================================================
# layout_png.py
# Small picture of the final GDS
# ============================================================================

# Run as: klayout -zz -r flow/layout_png.py -rd gds=FILE -rd png=FILE

import os

import pya

kit_layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
width = 600

view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821 - set by klayout -rd
view.load_layer_props(kit_layers)
view.max_hier()

# Fill, text and the two top metals hide the cells and signal wires below.
hidden = ("filler", "nofill", "TopMetal1", "TopMetal2", "TopVia", "Passiv", "dfpad", "text", "label", "TEXT")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if any(word in props.name for word in hidden) or props.source_datatype in (22, 25):
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)  # noqa: F821 - set by klayout -rd
