"""Picture of a layout from its GDS, signal layers only."""
import sys

import klayout.lay as lay

gds, png = sys.argv[1:3]

view = lay.LayoutView()
view.load_layout(gds, 0)
view.add_missing_layers()
view.max_hier()

# Cell rows and the macros show as M1 and M4; the signal wiring as M2 to M7.
# The supply-only layers above are left out so the rest stays visible.
shown = {19: "#9090ff", 20: "#ff4040", 30: "#40c040", 40: "#d0a000", 50: "#ff40ff", 60: "#00c0c0", 70: "#808080"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_layer in shown and node.source_datatype == 0:
        node.fill_color = int(shown[node.source_layer][1:], 16)
        node.frame_color = node.fill_color
        node.dither_pattern = 2
        node.visible = True
    else:
        node.visible = False
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png, 1200, 820)
