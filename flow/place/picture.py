# Layout picture of the placed design

import os

import pya

# Read the boxes listed by the placement stage
# source (box list) and target (PNG) come from klayout -rd
kinds = {"cell": 0x707070, "flop": 0x30b040, "spare": 0xe03030, "macro": 0x3060d0, "pin": 0xf0e040}
picture = pya.Layout()
canvas = picture.create_cell("ocg")
layers = {kind: picture.layer(index + 1, 0) for index, kind in enumerate(kinds)}
with open(source) as handle:
    picture.dbu = 1.0 / int(handle.readline().split()[1])
    for line in handle:
        kind, *corners = line.split()
        box = pya.Box(*(int(value) for value in corners))
        if kind == "pin":
            box = box.enlarged(400, 400)
        canvas.shapes(layers[kind]).insert(box)
scratch = os.path.splitext(target)[0] + ".oas"
picture.write(scratch)

# Render it with one colour a kind
view = pya.LayoutView()
view.load_layout(scratch, True)
view.clear_layers()
for index, (kind, color) in enumerate(kinds.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(target, 1600, 860)
os.remove(scratch)
print(f"picture: wrote {target}")
