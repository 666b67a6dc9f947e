# SRAM placement, derivative on 256x32 memories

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


# Find both halves of every copy
master_name = setting("macro_master")
copy_pattern = setting("macro_copy_pattern")
halves = setting("macro_halves").split()
half_orient = dict(zip(halves[0::2], halves[1::2]))
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != master_name:
        continue
    name = inst.getName()
    match = re.search(r"(\d+)\D*" + re.escape(copy_pattern) + r"\W+(\w+)$", name)
    if not match or match.group(2) not in half_orient:
        sys.exit(f"macros: cannot find the copy index and half in {name}")
    macros[int(match.group(1)), match.group(2)] = inst
expected = {(copy, half) for copy in range(9) for half in half_orient}
if set(macros) != expected:
    sys.exit(f"macros: expected both halves of copies 0 to 8, found {sorted(macros)}")
master = next(iter(macros.values())).getMaster()
macro_width = master.getWidth() / dbu
macro_height = master.getHeight() / dbu

# Measure the reader area
# Flat synthesis keeps the hierarchy only in register names, so each unit's
# share of named cells stands for its share of all cells.
reader_pattern = setting("reader_pattern")
total_area = named_area = reader_area = 0.0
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
if named_area == 0:
    sys.exit("macros: no hierarchical names in the netlist, cannot size the channels")
reader_area *= total_area / named_area / int(setting("reader_count"))

# Size the channels for one reader each
# A column is the low half, the channel and the high half, and its width is
# kept on the placement grid, so that neighbouring columns stand back to back
# with every low half on the grid.
growth = 1 + number("channel_growth")
wanted = reader_area * growth / (macro_height * number("channel_density"))
wanted = min(number("channel_max_width"), max(number("channel_min_width"), wanted))
column_width = snap(2 * macro_width + wanted)
channel = column_width - 2 * macro_width
print(f"macros: reader {reader_area:.1f} um2, {reader_area * growth:.1f} um2 after growth, "
      f"channel {channel:.3f} um for {wanted:.1f} um wanted")

# Lay the columns from west to east
columns = sorted({int(column) for column in setting("macro_slots").split()[0::3]})
west_width = snap(number("west_column_width"))
column_x = {column: core_x0 + west_width + index * column_width for index, column in enumerate(columns)}
east_width = core_x1 - column_x[columns[-1]] - column_width
print(f"macros: west column {west_width:.3f} um, {len(columns)} columns of {column_width:.3f} um, "
      f"east region {east_width:.3f} um")
if east_width < number("east_region_min_width"):
    sys.exit(f"macros: the north row leaves {east_width:.3f} um for the root, less than "
             f"{number('east_region_min_width'):.1f} um")

# Place both halves of each copy
row_y = {"N": core_y1 - macro_height, "S": core_y0}
slots = setting("macro_slots").split()
channels = {}
for column, row, copy in zip(slots[0::3], slots[1::3], slots[2::3]):
    x = column_x[int(column)]
    low_x = x
    high_x = x + column_width - macro_width
    channel_x0, channel_x1 = low_x + macro_width, high_x
    for half, half_x in zip(halves[0::2], (low_x, high_x)):
        inst = macros[int(copy), half]
        inst.setOrient(half_orient[half])
        inst.setLocation(round(half_x * dbu), round(row_y[row] * dbu))
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        print(f"macros: column {column} {row} {half_orient[half]} {inst.getName()} at "
              f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
    channels[int(copy)] = (channel_x0, channel_x1, row)
    print(f"macros: copy {copy} channel from {channel_x0:.3f} to {channel_x1:.3f} um")

# Record the channel plan for later stages
properties = {"channel_width": channel, "column_west_width": west_width,
              "column_east_width": east_width}
for copy, (x0, x1, row) in channels.items():
    properties[f"channel_{copy}_x0"] = x0
    properties[f"channel_{copy}_x1"] = x1
for key, value in properties.items():
    design.evalTclString(f"odb::dbDoubleProperty_create [ord::get_db_block] {key} {value}")

design.writeDb(sys.argv[2])
