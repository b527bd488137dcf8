import sys

import klayout.db as db
import klayout.lay as lay

gds, layers, png, size = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# LAYERS
# Metals and the macro outlines only, since the cells' own shapes turn the picture grey.
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (235, 4)}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    iterator.next()
view.zoom_fit()
view.save_image(png, size, int(size * 0.8))
