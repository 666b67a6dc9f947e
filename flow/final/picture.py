# Picture of the routed layout

import os

import pya

# Show the routing layers, one colour a layer
# source (GDS) and target (PNG) come from klayout -rd
layers = {
    "M2": ("20/0", 0x3060d0),
    "M3": ("30/0", 0x30b040),
    "M4": ("40/0", 0xe0a030),
    "M5": ("50/0", 0xd04090),
    "M6": ("60/0", 0x40c0c0),
    "M7": ("70/0", 0xe03030),
}
view = pya.LayoutView()
view.load_layout(source, True)
view.clear_layers()
for name, (source_layer, color) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = source_layer
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0
    properties.transparent = False
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(target, 1000, 520)
print(f"picture: wrote {target}")
