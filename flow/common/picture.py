import sys

import klayout.lay as lay

# USAGE: picture.py GDS PNG WIDTH HEIGHT
gds, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)

# Cell outlines, and the top's wiring on M6 (blue) and M7 (red); the M8 and M9 mesh is left out
LAYERS = {(100, 0): (0x404040, 1), (60, 0): (0x2060ff, 0), (70, 0): (0xe03030, 0)}
for (layer, datatype), (color, dither) in LAYERS.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png, width, height)
