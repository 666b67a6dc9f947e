# SRAM placement

import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
design.evalTclString("source flow/settings/common.tcl; source flow/settings/floorplan.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu
grid_x = number("core_grid_x")


def snap(value):
    return grid_x * round(value / grid_x)


# Sort the SRAMs by copy index
master_name = setting("macro_master")
copy_pattern = setting("macro_copy_pattern")
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != master_name:
        continue
    name = inst.getName()
    match = re.search(r"(\d+)\D*" + re.escape(copy_pattern), name)
    if not match:
        sys.exit(f"macros: cannot find the copy index in {name}")
    macros[int(match.group(1))] = inst
if sorted(macros) != list(range(9)):
    sys.exit(f"macros: expected copies 0 to 8, found {sorted(macros)}")
master = macros[0].getMaster()
macro_width = master.getWidth() / dbu
macro_height = master.getHeight() / dbu

# Measure reader and node area
# Flat synthesis keeps the hierarchy only in register names, so each unit's
# share of named cells stands for its share of all cells.
reader_pattern = setting("reader_pattern")
node_pattern = setting("node_pattern")
total_area = named_area = reader_area = node_area = 0.0
for inst in block.getInsts():
    cell = inst.getMaster()
    if cell.isBlock():
        continue
    area = cell.getWidth() * cell.getHeight() / dbu / dbu
    name = inst.getName()
    total_area += area
    if "." in name or "/" in name:
        named_area += area
        if reader_pattern in name:
            reader_area += area
        elif node_pattern in name:
            node_area += area
if named_area == 0:
    sys.exit("macros: no hierarchical names in the netlist, cannot size the channels")
scale = total_area / named_area
reader_area *= scale / int(setting("reader_count"))
node_area *= scale / int(setting("node_count"))
core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
density = total_area / (core_area - 9 * macro_width * macro_height)
print(f"macros: reader {reader_area:.1f} um2, node {node_area:.1f} um2, "
      f"standard cell density {100 * density:.1f}%")

# Size each channel to the block's average density after growth
growth = 1 + number("channel_growth")
low, high = number("channel_min_width"), number("channel_max_width")


def channel(area):
    width = area * growth / (macro_height * density)
    return snap(min(high, max(low, width)))


pair_width = channel(2 * reader_area + node_area)
root_width = channel(reader_area)

# Give the columns what is left, within their range
# When the columns would fall outside it, the channels give or take the
# difference in proportion, so the outline stays as sized.
column_low, column_high = (float(v) for v in setting("column_width_range").split())
core_width = core_x1 - core_x0
channels = 2 * pair_width + root_width
rest = core_width - 5 * macro_width - channels
# Aim one grid step inside the range, so the snapped columns stay within it.
column = min(column_high - grid_x, max(column_low + grid_x, rest / 2))
if column != rest / 2:
    factor = (core_width - 5 * macro_width - 2 * column) / channels
    print(f"macros: channels scaled by {factor:.3f} to keep the columns at {column:.1f} um")
    pair_width = snap(pair_width * factor)
    root_width = snap(root_width * factor)
rest = core_width - 5 * macro_width - 2 * pair_width - root_width
west_width = snap(rest / 2)
east_width = rest - west_width
print(f"macros: channels A to D {pair_width:.3f} um, E {root_width:.3f} um, "
      f"west column {west_width:.3f} um, east column {east_width:.3f} um")

# Place the columns from west to east
north_y = core_y1 - macro_height
south_y = core_y0
column_x = {}
x = core_x0 + west_width
column_x[1] = x
x += macro_width + pair_width
column_x[2] = x
x += macro_width
column_x[3] = x
x += macro_width + pair_width
column_x[4] = x
x += macro_width
column_x[9] = x

slots = setting("macro_slots").split()
for slot, orient, copy in zip(slots[0::3], slots[1::3], slots[2::3]):
    inst = macros[int(copy)]
    y = north_y if slot.startswith("N") or slot.startswith("R") else south_y
    x = column_x[int(slot[1])]
    inst.setOrient(orient)
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"macros: {slot} {orient} {inst.getName()} at "
          f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")

# Record the channel plan for later stages
block_property = {
    "channel_pair_width": pair_width,
    "channel_root_width": root_width,
    "column_west_width": west_width,
    "column_east_width": east_width,
}
for key, value in block_property.items():
    design.evalTclString(f"odb::dbDoubleProperty_create [ord::get_db_block] {key} {value}")

design.writeDb(sys.argv[2])
