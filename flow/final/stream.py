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

# Swap the standard cells' LEF views for their GDS layouts
# The SRAM has no layout in the kit and keeps its LEF abstract.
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

# Fail on an empty cell or a layout without vias
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        print(f"final: ERROR cell {cell.name} has no layout")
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
