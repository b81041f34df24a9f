"""PNG of a GDS with only the routing layers shown: $PYTHON_EXE scripts/layout_picture.py GDS PNG WIDTH LAYERS

LAYERS is a comma-separated list of GDS layer numbers (ASAP7 M2 to M7: 20,30,40,50,60,70).
"""

import sys

import klayout.lay as lay

gds, png, width, layers = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
keep = {int(number) for number in layers.split(",")}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in keep
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_fit()
view.save_image(png, width, int(width * 0.55))
