# GDS stream of the final layout

import os
import sys

import pya

# Read the DEF with the platform's layer map
# The LEF paths are given whole, because a .lyt counts them from the DEF's folder and a
# DEF read from elsewhere would lose its vias with only a warning.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(source, options)
top = layout.cell("ocg")
print(f"final: read {source}")

# Stream the SRAM as a black box
# The kit has no layout for the SRAM, and its LEF abstract puts signal pins 24 nm from the M4
# supply rails, which breaks M4.S.2 once the pins are streamed as metal. The cell keeps only
# its outline, so sign-off draws it from the LEF pins, where the grid's V4 vias meet the rails.
black_boxes = ("fakeram_256x64",)
outline = layout.find_layer(pya.LayerInfo(235, 0))
for name in black_boxes:
    cell = layout.cell(name)
    for index in layout.layer_indexes() if cell else []:
        if index != outline:
            cell.shapes(index).clear()

# Swap the standard cells' LEF views for their GDS layouts
cell_suffixes = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
for cell in layout.each_cell():
    if cell.name.endswith(cell_suffixes):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Keep the design's own tree only
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell("ocg")
streamed_top.copy_tree(top)

# Fail on an empty cell, a missing SRAM or a layout without vias
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        print(f"final: ERROR cell {cell.name} has no layout")
        errors += 1
for name in black_boxes:
    cell = streamed.cell(name)
    copies = sum(1 for _ in cell.each_parent_inst()) if cell else 0
    print(f"final: {copies} {name} streamed as outline only")
    if copies == 0:
        print(f"final: ERROR no {name} in the stream")
        errors += 1
vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA"))
instances = sum(1 for _ in streamed_top.each_inst())
print(f"final: {instances} instances, {vias} via cells in the stream")
if vias == 0:
    print("final: ERROR the stream holds no via")
    errors += 1

streamed.write(target)
print(f"final: wrote {target}")
sys.exit(1 if errors else 0)
