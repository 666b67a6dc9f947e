# Picture of the final layout

import os

import pya

# Sort the top cell's instances by kind
# source (GDS) and target (PNG) come from klayout -rd. Fill, tap cells and vias
# are left out, and so is the supply grid, which would hide the macros.
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()


def kind_of(name):
    if name.startswith(("FILLER", "TAPCELL", "VIA")):
        return None
    if name.startswith("fakeram"):
        return "sram"
    if name.startswith(("SDF", "DFF", "DHL", "DLL", "ICG")):
        return "register"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


colours = {
    "logic": (0x7a7a7a, 0x7a7a7a),
    "buffer": (0xd09030, 0xd09030),
    "register": (0x40b050, 0x40b050),
    "sram": (0x203f80, 0x6fa0ff),
    "die": (0x000000, 0xc0c0c0),
}
kinds = {}
for inst in top.each_inst():
    kind = kind_of(inst.cell.name)
    if kind:
        kinds.setdefault(kind, []).append(inst.bbox())
kinds["die"] = [top.bbox()]
for kind, boxes in kinds.items():
    print(f"picture: {len(boxes)} {kind} boxes")

# Draw each kind on a layer of its own in a scratch layout
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("ocg")
for number, kind in enumerate(colours, start=1):
    region = picture.layer(number, 0)
    for box in kinds.get(kind, []):
        canvas.shapes(region).insert(box)
scratch = os.path.splitext(target)[0] + ".oas"
picture.write(scratch)

# Render the kinds, the die outline as a frame only
view = pya.LayoutView()
view.load_layout(scratch, True)
view.clear_layers()
for number, (kind, (fill, frame)) in enumerate(colours.items(), start=1):
    node = pya.LayerPropertiesNode()
    node.source, node.name = f"{number}/0", kind
    node.fill_color, node.frame_color = fill, frame
    node.dither_pattern = 1 if kind == "die" else 0
    node.width = 2 if kind in ("sram", "die") else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(target, 1600, 820)
os.remove(scratch)
print(f"picture: wrote {target}")
