# Cell and density figures of a database

import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
physical = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")


def micron(value):
    return value / dbu


# Sort the instances
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and inst.getMaster().getType() not in physical and not inst.getMaster().getType().startswith("ENDCAP")]
if len(macros) != 9 or not cells:
    sys.exit(f"figures: expected 9 macros and some cells, found {len(macros)} and {len(cells)}")
buffers = [inst for inst in cells if re.match(r"(BUF|HB)", inst.getMaster().getName())]
inverters = [inst for inst in cells if inst.getMaster().getName().startswith("INV")]
clock_buffers = [inst for inst in buffers if inst.getName().startswith(("clkbuf", "clkload", "sram_clock"))]
hold_buffers = [inst for inst in buffers if inst.getName().startswith(("hold", "eco_hold"))]


def area(inst):
    master = inst.getMaster()
    return micron(master.getWidth()) * micron(master.getHeight())


# Report the totals
core = block.getCoreArea()
core_area = micron(core.dx()) * micron(core.dy())
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)
print(f"figures: {len(cells)} standard cells, {cell_area:.1f} um2, {len(buffers)} buffers "
      f"({len(clock_buffers)} clock, {len(hold_buffers)} hold), {len(inverters)} inverters")
print(f"figures: utilization {100 * (cell_area + macro_area) / core_area:.1f}% of the core, "
      f"standard-cell density {100 * cell_area / (core_area - macro_area):.1f}% outside the macros")

# Report the density of each region
# The regions are those of the plan check: channels between the macro columns, the
# band between the rows and the west and east columns.
boxes = sorted((inst.getBBox() for inst in macros), key=lambda box: (box.yMin(), box.xMin()))
south = [box for box in boxes if box.yMin() == core.yMin()]
north = [box for box in boxes if box.yMax() == core.yMax()]
gaps = lambda row: [(a.xMax(), b.xMin()) for a, b in zip(row, row[1:]) if b.xMin() > a.xMax()]
regions = {}
for index, (x0, x1) in enumerate(gaps(north)):
    regions[f"north channel {index + 1}"] = (x0, north[0].yMin(), x1, core.yMax())
for index, (x0, x1) in enumerate(gaps(south)):
    regions[f"south channel {index + 1}"] = (x0, core.yMin(), x1, south[0].yMax())
last = max(box.xMax() for box in north)
regions["channel after the north row"] = (last, north[0].yMin(), last + (gaps(north)[0][1] - gaps(north)[0][0]),
                                          core.yMax())
regions["band"] = (north[0].xMin(), south[0].yMax(), regions["channel after the north row"][2], north[0].yMin())
regions["west column"] = (core.xMin(), core.yMin(), north[0].xMin(), core.yMax())
regions["east column"] = (regions["channel after the north row"][2], core.yMin(), core.xMax(), core.yMax())
taken = {name: 0.0 for name in regions}
for inst in cells:
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= x < x1 and y0 <= y < y1:
            taken[name] += area(inst)
            break
for name, (x0, y0, x1, y1) in regions.items():
    size = micron(x1 - x0) * micron(y1 - y0)
    print(f"figures: {name:28s} {micron(x1 - x0):6.1f} x {micron(y1 - y0):5.1f} um, density {100 * taken[name] / size:5.1f}%")
