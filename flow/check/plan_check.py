# Placed design against the floorplan and scan plan

import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
global_placement = sys.argv[2:3] == ["global"]
block = design.getBlock()
design.evalTclString("source flow/settings/common.tcl; source flow/settings/floorplan.tcl; "
                     "source flow/settings/place.tcl")

failures = []


def setting(name):
    return design.evalTclString(f"set {name}")


def plan_range(name, default):
    """Return a range of the plan from the settings, or revision A's where none is set."""
    if design.evalTclString(f"info exists {name}") == "1":
        return tuple(float(value) for value in setting(name).split())
    return default


# Placed utilization may run from the planned start to this ceiling, which leaves
# 8 to 10 points for the clock tree and timing repair below about 70%. A derivative
# outline restates the ranges in its settings.
placed_utilization_range = plan_range("plan_placed_utilization", (0.50, 0.60))
start_utilization_range = plan_range("plan_start_utilization", (0.50, 0.54))
aspect_range = plan_range("plan_aspect", (1.9, 2.1))


def check(condition, message):
    print(f"check: {'pass' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]


def micron(value):
    return value / dbu


# Utilization
core_area = micron(core.dx()) * micron(core.dy())
cell_area = sum(micron(i.getMaster().getWidth()) * micron(i.getMaster().getHeight()) for i in cells)
macro_area = sum(micron(i.getMaster().getWidth()) * micron(i.getMaster().getHeight()) for i in macros)
planned = float(setting("core_utilization"))
check(start_utilization_range[0] <= planned <= start_utilization_range[1],
      f"planned utilization {100 * planned:.1f}% within {100 * start_utilization_range[0]:.0f} "
      f"to {100 * start_utilization_range[1]:.0f}%")
placed = (cell_area + macro_area) / core_area
check(placed_utilization_range[0] <= placed <= placed_utilization_range[1],
      f"placed utilization {100 * placed:.1f}% within {100 * placed_utilization_range[0]:.0f} "
      f"to {100 * placed_utilization_range[1]:.0f}%")
aspect = core.dx() / core.dy()
check(aspect_range[0] <= aspect <= aspect_range[1],
      f"core {micron(core.dx()):.1f} x {micron(core.dy()):.1f} um, aspect {aspect:.2f}:1 within "
      f"{aspect_range[0]:.2f} to {aspect_range[1]:.2f}")

# Macros: orientation, edges and slots
slots = setting("macro_slots").split()
slot_of = {}
for slot, orient, copy in zip(slots[0::3], slots[1::3], slots[2::3]):
    slot_of[int(copy)] = (slot, orient)
check(len(macros) == len(slot_of), f"{len(macros)} macros for {len(slot_of)} slots")
pattern = setting("macro_copy_pattern")
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    orient = inst.getOrient()
    match = re.search(r"(\d+)\D*" + re.escape(pattern), name)
    slot, planned_orient = slot_of.get(int(match.group(1)) if match else -1, ("?", "?"))
    flipped = {"R0": "MX", "MY": "R180"}.get(planned_orient)
    check(orient in (planned_orient, flipped),
          f"macro {slot} {name} is {orient}, planned {planned_orient} or {flipped}")
    north = box.yMax() == core.yMax()
    south = box.yMin() == core.yMin()
    check((north and slot[0] in "NR") or (south and slot[0] == "S"),
          f"macro {slot} is flush with the {'north' if slot[0] in 'NR' else 'south'} core edge")

# Keep-outs around the macros
# Before legalization, timing repair leaves buffers anywhere, even over a macro, so
# on a global placement only the rows are held to the keep-outs.
halo = round(float(setting("macro_halo")) * dbu)
intruders = []
for inst in cells:
    if not inst.isPlaced() or global_placement:
        continue
    box = inst.getBBox()
    for macro in macros:
        keep = macro.getBBox()
        if (box.xMin() < keep.xMax() + halo and box.xMax() > keep.xMin() - halo
                and box.yMin() < keep.yMax() + halo and box.yMax() > keep.yMin() - halo):
            intruders.append(inst.getName())
if global_placement:
    print("check: skip cells in the macro keep-outs, not judged before legalization")
else:
    check(not intruders, f"no cell within {micron(halo):.2f} um of a macro "
          f"({len(intruders)} found{': ' + ' '.join(intruders[:5]) if intruders else ''})")
rows_inside = [row.getName() for row in block.getRows() for macro in macros
               if row.getBBox().xMin() < macro.getBBox().xMax() + halo
               and row.getBBox().xMax() > macro.getBBox().xMin() - halo
               and row.getBBox().yMin() < macro.getBBox().yMax() + halo
               and row.getBBox().yMax() > macro.getBBox().yMin() - halo]
check(not rows_inside, f"no row inside a macro keep-out ({len(rows_inside)} found)")


# Density by region
# Each channel is held to the block's average standard cell density plus the
# planned routing growth, so no channel fills up ahead of the rest.
by_slot = {}
for inst in macros:
    match = re.search(r"(\d+)\D*" + re.escape(pattern), inst.getName())
    if match and int(match.group(1)) in slot_of:
        by_slot[slot_of[int(match.group(1))][0]] = inst.getBBox()
growth = 1 + float(setting("channel_growth"))
root_width = round(float(design.evalTclString(
    "[odb::dbDoubleProperty_find [ord::get_db_block] channel_root_width] getValue")) * dbu)
regions = {
    "A": (by_slot["N1"].xMax(), by_slot["N1"].yMin(), by_slot["N2"].xMin(), core.yMax()),
    "B": (by_slot["N3"].xMax(), by_slot["N3"].yMin(), by_slot["N4"].xMin(), core.yMax()),
    "C": (by_slot["S1"].xMax(), core.yMin(), by_slot["S2"].xMin(), by_slot["S1"].yMax()),
    "D": (by_slot["S3"].xMax(), core.yMin(), by_slot["S4"].xMin(), by_slot["S3"].yMax()),
    "E": (by_slot["R9"].xMax(), by_slot["R9"].yMin(), by_slot["R9"].xMax() + root_width, core.yMax()),
    "band": (by_slot["N1"].xMin(), by_slot["S1"].yMax(), by_slot["R9"].xMax() + root_width, by_slot["N1"].yMin()),
    "west": (core.xMin(), core.yMin(), by_slot["N1"].xMin(), core.yMax()),
    "east": (by_slot["R9"].xMax() + root_width, core.yMin(), core.xMax(), core.yMax()),
}
column_low, column_high = (float(v) for v in setting("column_width_range").split())
for name in ("west", "east"):
    x0, _, x1, _ = regions[name]
    check(column_low <= micron(x1 - x0) <= column_high,
          f"{name} column {micron(x1 - x0):.2f} um within {column_low:.0f} to {column_high:.0f} um")
region_area = {name: 0.0 for name in regions}
for inst in cells:
    if not inst.isPlaced() or inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= x < x1 and y0 <= y < y1:
            region_area[name] += micron(box.xMax() - box.xMin()) * micron(box.yMax() - box.yMin())
            break
average = cell_area / (core_area - macro_area)
print(f"check: block standard cell density {100 * average:.1f}%")
for name, (x0, y0, x1, y1) in regions.items():
    size = micron(x1 - x0) * micron(y1 - y0)
    density = region_area[name] / size if size > 0 else 0.0
    print(f"check: region {name:5s} {micron(x1 - x0):6.1f} x {micron(y1 - y0):5.1f} um, "
          f"density {100 * density:5.1f}%")
    if len(name) == 1:
        check(density <= average * growth,
              f"channel {name} at {100 * density:.1f}% within the block average plus growth "
              f"({100 * average * growth:.1f}%)")

# Pin sides and order
def pin_box(bterm):
    pins = bterm.getBPins()
    return pins[0].getBBox() if pins else None


macro_height = max(inst.getMaster().getHeight() for inst in macros)
band = (core.yMin() + macro_height, core.yMax() - macro_height)
sides = {"west": [], "east": [], "north": [], "south": []}
north_prefixes = setting("north_pins").split()
south_prefixes = setting("south_pins").split()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    base = name.split("[")[0]
    box = pin_box(bterm)
    if box is None:
        check(False, f"pin {name} is placed")
        continue
    if base.startswith("west_"):
        sides["west"].append((name, box.xMin() == die.xMin() and band[0] <= box.yMin() <= box.yMax() <= band[1]))
    elif base.startswith("east_"):
        sides["east"].append((name, box.xMax() == die.xMax() and band[0] <= box.yMin() <= box.yMax() <= band[1]))
    elif base in north_prefixes:
        sides["north"].append((name, box.yMax() == die.yMax()))
    elif base in south_prefixes:
        sides["south"].append((name, box.yMin() == die.yMin()))
    else:
        check(False, f"pin {name} has a planned side")
for side, pins in sides.items():
    wrong = [name for name, right in pins if not right]
    where = " within the band" if side in ("west", "east") else ""
    check(pins and not wrong, f"{len(pins)} pins on the {side} edge{where}"
          f"{' (wrong: ' + ' '.join(wrong[:5]) + ')' if wrong else ''}")

# Keep north and south pins off the macro spans
# A pin over a macro would route its net around or across the SRAM, so every
# north and south pin must lie over a column or a channel.
north_row = [inst.getBBox() for inst in macros if inst.getBBox().yMax() == core.yMax()]
south_row = [inst.getBBox() for inst in macros if inst.getBBox().yMin() == core.yMin()]
for side, row in (("north", north_row), ("south", south_row)):
    covered = []
    for name, _ in sides[side]:
        box = pin_box(block.findBTerm(name))
        covered += [name for keep in row if box.xMin() < keep.xMax() and box.xMax() > keep.xMin()]
    check(row and sides[side] and not covered,
          f"{len(sides[side])} {side} pins clear of the {len(row)} {side} macro spans"
          f"{' (over a macro: ' + ' '.join(covered[:5]) + ')' if covered else ''}")
for bus in ("west_data", "east_data"):
    bits = sorted((int(re.search(r"\[(\d+)\]", b.getName()).group(1)), pin_box(b).yMin())
                  for b in block.getBTerms() if b.getName().startswith(bus + "["))
    check(all(a[1] < b[1] for a, b in zip(bits, bits[1:])), f"{bus} pins in bit order")

# Scan chains
chains = int(setting("scan_chains"))
scan_prefix = setting("scan_flop").split("x")[0]
flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith(scan_prefix)}
scan_enable = block.findBTerm(setting("scan_enable_port")).getNet()
first_stages = set()
reset_net = block.findBTerm(setting("sync_input_port")).getNet()
nets = [reset_net]
for _ in range(4):
    following = []
    for net in nets:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getIoType() != "INPUT":
                continue
            if inst.getMaster().isSequential() and iterm.getMTerm().getName() == "D":
                first_stages.add(inst.getName())
            elif inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
                following += [o.getNet() for o in inst.getITerms()
                              if o.getIoType() == "OUTPUT" and o.getNet() is not None]
    nets = following
check(bool(first_stages), f"synchronizer first stage found ({' '.join(sorted(first_stages))})")



def follow(net):
    """Return the scan inputs and ports that a net reaches through repair buffers."""
    scan_inputs, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms()
                  if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getName() in flops:
                scan_inputs.append(inst)
            elif inst.getMaster().getName().startswith(("BUF", "HB")):
                nets += [o.getNet() for o in inst.getITerms()
                         if o.getIoType() == "OUTPUT" and o.getNet() is not None]
    return scan_inputs, ports


# Each chain must start and end within this distance of its pins (Manhattan,
# cell centre to pin centre), about the width of the west column.
scan_pin_reach = 15.0


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def scan_pin_near(index, bterm, inst, strip):
    """Check that a chain end lies over its own strip, near its pin and clear of macros."""
    name = bterm.getName()
    box = pin_box(bterm)
    if box is None or inst is None:
        check(False, f"chain {index} has a placed {name} and a flop next to it")
        return
    pin_x, pin_y = centre(box)
    cell_x, cell_y = centre(inst.getBBox())
    reach = micron(abs(pin_x - cell_x) + abs(pin_y - cell_y))
    span = (min(strip), max(strip))
    path = (min(pin_x, cell_x), min(pin_y, cell_y), max(pin_x, cell_x), max(pin_y, cell_y))
    crossed = [macro.getName() for macro in macros
               if path[0] < macro.getBBox().xMax() and path[2] > macro.getBBox().xMin()
               and path[1] < macro.getBBox().yMax() and path[3] > macro.getBBox().yMin()]
    check(span[0] <= pin_x <= span[1] and reach <= scan_pin_reach and not crossed,
          f"chain {index} {inst.getName()} is {reach:.1f} um from {name} "
          f"(at most {scan_pin_reach:.0f}), pin x {micron(pin_x):.1f}, strip x "
          f"{micron(span[0]):.1f} to {micron(span[1]):.1f} um"
          f"{', path crosses ' + ' '.join(crossed) if crossed else ', clear of macros'}")


stitched = set()
lengths = []
for index in range(chains):
    net = block.findBTerm(f"{setting('scan_in_port')}[{index}]").getNet()
    order = []
    end = []
    while net is not None:
        following, end = follow(net)
        if len(following) != 1 or following[0].getName() in stitched:
            break
        inst = following[0]
        order.append(inst)
        stitched.add(inst.getName())
        net = inst.findITerm("QN").getNet()
    lengths.append(len(order))
    check(end == [f"{setting('scan_out_port')}[{index}]"],
          f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({len(order)} flops)")
    if order:
        check(order[-1].getName() not in first_stages,
              f"chain {index} does not end on the synchronizer's first stage")
    strip = [centre(inst.getBBox())[0] for inst in order] or [0]
    scan_pin_near(index, block.findBTerm(f"{setting('scan_in_port')}[{index}]"),
                  order[0] if order else None, strip)
    scan_pin_near(index, block.findBTerm(f"{setting('scan_out_port')}[{index}]"),
                  order[-1] if order else None, strip)
check(lengths and max(lengths) - min(lengths) <= 1,
      f"{chains} chains balanced within one flop ({min(lengths)} to {max(lengths)})")
check(stitched == flops, f"every scan flop on a chain ({len(flops - stitched)} left off)")
# Follow the port's buffer tree
# Placement buffers the port and repair buffers its fanout, so a scan enable may
# hang on any net that scan_en reaches through buffers alone.
enable_nets = {scan_enable.getName()}
frontier = [scan_enable]
while frontier:
    net = frontier.pop()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None \
                        and output.getNet().getName() not in enable_nets:
                    enable_nets.add(output.getNet().getName())
                    frontier.append(output.getNet())
unenabled = [name for name in flops if block.findInst(name).findITerm("SE").getNet() is None
             or block.findInst(name).findITerm("SE").getNet().getName() not in enable_nets]
check(not unenabled, f"every scan enable on {setting('scan_enable_port')} ({len(unenabled)} not)")
spare_flops = [block.findInst(name) for name in flops if name.startswith("spare_")]
clock_nets = {inst.findITerm("CLK").getNet().getName() for inst in spare_flops
              if inst.findITerm("CLK").getNet() is not None}
check(spare_flops and len(clock_nets) == 1,
      f"{len(spare_flops)} spare flops on one clock leaf net ({' '.join(sorted(clock_nets))})")

# Routing layers
check(setting("signal_layers") == "M2-M7", f"signal layers {setting('signal_layers')}")
low, high = setting("clock_layers").split("-")
check(int(low[1:]) >= 2 and int(high[1:]) <= 7, f"clock layers {setting('clock_layers')} within M2-M7")
check(setting("supply_top_layer") == "M9", f"supply up to {setting('supply_top_layer')}")
pin_layers = {pin.getBoxes()[0].getTechLayer().getName() for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND") for pin in bterm.getBPins()}
check(all(2 <= int(layer[1:]) <= 7 for layer in pin_layers), f"signal pins on {' '.join(sorted(pin_layers))}")
supply_layers = set()
for name in (setting("power_net"), setting("ground_net")):
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None:
                supply_layers.add(layer.getName())
top = max((int(layer[1:]) for layer in supply_layers if layer[1:].isdigit()), default=0)
check(top == 9, f"supply straps reach M{top}")
signal_wires = [net.getName() for net in block.getNets()
                if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None]
check(not signal_wires, f"no signal wires before routing ({len(signal_wires)} found)")

if failures:
    print(f"check: FAIL, {len(failures)} items")
    sys.exit(1)
print("check: PASS")
