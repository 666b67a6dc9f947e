# Trial ECO of revision B change 1

import math
import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
anchor = sys.argv[3] if len(sys.argv) > 3 else "range"
if anchor not in ("key", "range"):
    sys.exit("eco: the chain anchor is key or range")
if os.path.abspath(target).startswith(os.path.abspath("build/flow")):
    sys.exit("eco: never write into build/flow")
reports = os.path.dirname(target)

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


# Load the placed database at the slow corner
os.environ.setdefault("SDC", "constraints/func/ocg.sdc")
tcl(f"""
source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {{ read_liberty $lib }}
read_db {source}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
""")
block = tech.getDB().getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"eco: loaded {source}, {len(block.getInsts())} instances")
if block.findNet("eco1_keep") is not None:
    sys.exit("eco: change 1 is in this database already")
placed = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()}


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def instance(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"eco: no instance {name}")
    return inst


def output_net(inst):
    return next(iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal())


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def signal_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def register(name):
    """Return the flop of an RTL register bit and its QN net (the bit inverted)."""
    inst = instance(name.replace("[", "\\[").replace("]", "\\]") + "_reg")
    return inst, inst.findITerm("QN").getNet()


def true_of(inverted_net):
    """Return the net of an inverter that synthesis put after the flop, if any."""
    for copy in copies(inverted_net):
        for iterm in signal_loads(copy):
            if iterm.getInst().getMaster().getName().startswith("INV"):
                return output_net(iterm.getInst())
    return None


def copies(net):
    """Return the net and every net that a buffer tree copies from it."""
    found = [net]
    for iterm in signal_loads(net):
        if iterm.getInst().getMaster().getName().startswith("BUF"):
            found += copies(output_net(iterm.getInst()))
    return found


def best_copy(net, point):
    """Return the copy with the most slack through its driver, the nearest of any tie."""
    def rank(candidate):
        source_pin = driver(candidate)
        x, y = center(source_pin.getInst())
        pin = f"{source_pin.getInst().getName()}/{source_pin.getMTerm().getName()}"
        slack = worst(f"-through [get_pins {{{pin}}}]")
        return -round(slack / 5.0), math.hypot(x - point[0], y - point[1])
    return min(copies(net), key=rank)


def root(net):
    """Follow buffers back to the net of the gate that makes the signal."""
    while True:
        source_pin = driver(net)
        if source_pin is None or not source_pin.getInst().getMaster().getName().startswith("BUF"):
            return net
        net = next(iterm.getNet() for iterm in source_pin.getInst().getITerms() if iterm.isInputSignal())


# Find the RTL signals in the placed netlist
key = [register(f"u_slot_assigner.entry0[{22 + bit}]") for bit in range(8)]
key_inverted = [net for _, net in key]
key_true = [true_of(net) for net in key_inverted]
z_minimum_inverted = [register(f"u_config.z_active[{bit}]")[1] for bit in range(8)]
z_maximum_inverted = [register(f"u_config.z_active[{8 + bit}]")[1] for bit in range(8)]
end_flop, end_inverted = register("u_slot_assigner.entry0[59]")
valid_flop, valid_inverted = register("u_slot_assigner.k_valid")
first_flop, _ = register("u_slot_assigner.tile_first")

# Take the keep-stage load enable as the select shared by the key and end registers
selects = None
for name in ("k_key[22]", "k_key[0]", "k_end"):
    flop, _ = register(f"u_slot_assigner.{name}")
    gate = driver(flop.findITerm("D").getNet()).getInst()
    nets = set()
    for iterm in gate.getITerms():
        if iterm.isInputSignal():
            nets.add(root(iterm.getNet()).getName())
    selects = nets if selects is None else selects & nets
if len(selects) != 1:
    sys.exit(f"eco: cannot single out the keep-stage load enable among {sorted(selects)}")
load_enable = block.findNet(selects.pop())
print(f"eco: keep-stage load enable is {load_enable.getName()}, {len(copies(load_enable))} buffered copies")

# Check whether the tile-first logic is D = !((tile_first_n | enable) & B)
# If so, the clip gates B rather than the enable, because the enable is the keep
# stage's critical net.
first_gate = driver(first_flop.findITerm("D").getNet()).getInst()
first_pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in first_gate.getITerms()
              if iterm.isInputSignal()}
first_inverted = first_flop.findITerm("QN").getNet()
first_is_oai21 = first_gate.getMaster().getName().startswith("OAI21") \
    and {root(first_pins["A1"]), root(first_pins["A2"])} == {first_inverted, load_enable}
print(f"eco: tile-first logic is {'the expected OAI21' if first_is_oai21 else 'of another form, so D is gated'}")

# Take every functional load of the keep-valid flop, leaving its scan path alone
valid_loads = [iterm for iterm in signal_loads(valid_inverted)
               if iterm.getMTerm().getName() != "SI"]
print(f"eco: keep-valid flop has {len(valid_loads)} functional loads")


# Index the unused spare cells
def unused(inst):
    if not inst.getName().startswith("spare_") or inst.getName().endswith("_tie"):
        return False
    output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
    if inst.getMaster().isSequential():
        data = inst.findITerm("D").getNet()
        return data is not None and data.getName().endswith("_low")
    if output is not None and output.getNet() is not None:
        return False
    return all(iterm.getNet() is not None and iterm.getNet().getName().endswith("_low")
               for iterm in inst.getITerms() if iterm.isInputSignal())


spares = {}
for inst in block.getInsts():
    if unused(inst):
        kind = inst.getMaster().getName().split("_")[0]
        spares.setdefault(kind, []).append(inst)
print("eco: unused spares " + ", ".join(f"{kind} {len(cells)}" for kind, cells in sorted(spares.items())))

used = []


def take(kind, point):
    cells = spares.get(kind, [])
    if not cells:
        sys.exit(f"eco: no unused {kind} left")
    best = min(cells, key=lambda inst: math.hypot(center(inst)[0] - point[0], center(inst)[1] - point[1]))
    cells.remove(best)
    used.append(best)
    return best


def take_pair(kind, point):
    """Take two cells of one group, the group nearest the point that still has two."""
    by_group = {}
    for inst in spares.get(kind, []):
        by_group.setdefault(inst.getName().rsplit("_", 2)[0], []).append(inst)
    groups = [cells for cells in by_group.values() if len(cells) >= 2]
    if not groups:
        sys.exit(f"eco: no group has two unused {kind} left")
    cells = min(groups, key=lambda cells: math.hypot(center(cells[0])[0] - point[0],
                                                     center(cells[0])[1] - point[1]))[:2]
    for inst in cells:
        spares[kind].remove(inst)
        used.append(inst)
    return cells


def midpoint(*points):
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def tie_net(inst):
    return block.findNet(inst.getName().rsplit("_", 2)[0] + "_low")


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        sys.exit(f"eco: net {name} exists already")
    return net


def wire(inst, pins):
    """Connect the gate's pins to nets, freeing them from the tie first."""
    # Lift the spare's do-not-touch mark for the edit and set it again, so repair
    # still leaves the gate alone.
    inst.setDoNotTouch(False)
    for pin, net in pins.items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            sys.exit(f"eco: {inst.getMaster().getName()} has no pin {pin}")
        iterm.disconnect()
        iterm.connect(net)
    inst.setDoNotTouch(True)


# Time the keep stage and the slot counter before the change
def endpoints(pattern):
    return f"[get_pins -of_objects [get_cells {{{pattern}}}] -filter \"name == D\"]"


def pins(names):
    # Select each pin on its own, because get_pins matches nothing from a nested list
    # of escaped names.
    return "[concat " + " ".join(f"[get_pins {{{name}}}]" for name in names) + "]"


def worst(selection):
    slack = tcl(f"set paths [find_timing_paths -path_delay max {selection}]\n"
                "expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : \"none\"}")
    if slack == "none":
        sys.exit(f"eco: no timing path {selection}")
    return float(slack)


def design_worst():
    path = tcl("get_full_name [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] endpoint]")
    print(f"timing: design worst path ends at {path}")
    return worst("-sort_by_slack")


keep_stage = endpoints("u_slot_assigner.k_* u_slot_assigner.entry* u_slot_assigner.free_count* "
                       "u_slot_assigner.tile_first_reg u_slot_assigner.out_slot_reg")
slot_counter = endpoints("u_slot_assigner.counter*")
z_range_flops = "-from [get_pins -of_objects [get_cells {u_config.z_active*}] -filter \"name == CLK\"]"
tcl("estimate_parasitics -placement")
before = {"keep stage": worst(f"-to {keep_stage}"), "slot counter": worst(f"-to {slot_counter}"),
          "z range registers onward": worst(z_range_flops), "design": design_worst()}
timing_report = os.path.join(reports, "change1_timing.rpt")
tcl(f"report_checks -path_delay max -to {keep_stage} -digits 1 -fields {{fanout cap slew}} > {timing_report}")
tcl(f"report_checks -path_delay max -to {slot_counter} -digits 1 -fields {{fanout cap slew}} >> {timing_report}")
print("timing: before the change, " + ", ".join(f"{name} {slack:.1f} ps" for name, slack in before.items()))

# Build the two comparator chains, both stages of a bit in one group
# The minimum chain gives z >= min from a carry in of one, the maximum chain
# z > max from the tie-low net. Both take the bit from one copy of the key, so
# the key nets, which the core compare also uses, carry a single extra branch.
key_point = midpoint(*[center(flop) for flop, _ in key])
if anchor == "range":
    # Pull the chains toward the z-range registers, to shorten their operand wires
    range_point = midpoint(*[center(register(f"u_config.z_active[{bit}]")[0]) for bit in range(16)])
    key_point = midpoint(key_point, range_point)
print(f"eco: chains start near ({key_point[0]:.1f}, {key_point[1]:.1f}), anchored at the {anchor}")
chain_nets = {"minimum": None, "maximum": None}
chain_point = key_point
stages = []
for bit in range(8):
    flop_point = center(key[bit][0])
    pair = take_pair("MAJx2", midpoint(chain_point, flop_point if anchor == "key" else key_point))

    # Invert the bit with a spare where synthesis left no true copy
    if key_true[bit] is None:
        key_copy = new_net(f"eco1_key_{22 + bit}")
        gate = take("INVx1", center(pair[0]))
        wire(gate, {"A": best_copy(key_inverted[bit], center(gate)), "Y": key_copy})
        stages.append((f"key bit {22 + bit}", gate))
    else:
        key_copy = best_copy(key_true[bit], center(pair[0]))
    if bit == 0:
        one = new_net("eco1_one")
        gate = take("INVx1", center(pair[0]))
        wire(gate, {"A": tie_net(gate), "Y": one})
        stages.append(("carry in of one", gate))
    for chain, cell in zip(("minimum", "maximum"), pair):
        if chain == "minimum":
            operand, carry_in = z_minimum_inverted[bit], chain_nets[chain] or one
        else:
            operand, carry_in = z_maximum_inverted[bit], chain_nets[chain] or tie_net(cell)
        carry_out = new_net(f"eco1_{chain}_carry_{bit + 1}")
        wire(cell, {"A": key_copy, "B": best_copy(operand, center(cell)), "C": carry_in, "Y": carry_out})
        stages.append((f"{chain} carry {bit + 1}", cell))
        chain_nets[chain] = carry_out
    chain_point = center(pair[0])

# Combine the carries and let the end entry through
below_maximum = new_net("eco1_z_at_most_max")
gate = take("INVx1", chain_point)
wire(gate, {"A": chain_nets["maximum"], "Y": below_maximum})
stages.append(("z at most max", gate))

z_outside = new_net("eco1_z_outside")
gate = take("NAND2x1", chain_point)
wire(gate, {"A": chain_nets["minimum"], "B": below_maximum, "Y": z_outside})
stages.append(("z outside", gate))

in_range_next = new_net("eco1_in_range_next")
gate = take("NAND2x1", midpoint(center(gate), center(end_flop)))
wire(gate, {"A": end_inverted, "B": z_outside, "Y": in_range_next})
stages.append(("in range next", gate))

# Hold the in-range bit beside the keep-valid flop
flop = take("SDFHx1", midpoint(center(gate), center(valid_flop)))
in_range_inverted = flop.findITerm("QN").getNet()
if in_range_inverted is None:
    in_range_inverted = new_net("eco1_in_range_n")
    flop.findITerm("QN").connect(in_range_inverted)
stages.append(("in-range flop", flop))

hold = new_net("eco1_in_range_hold")
gate = take("NOR2x1", center(flop))
wire(gate, {"A": in_range_inverted, "B": best_copy(load_enable, center(flop)), "Y": hold})
stages.append(("in-range hold", gate))

in_range_data = new_net("eco1_in_range_d")
gate = take("AO22x1", center(flop))
wire(gate, {"A1": best_copy(load_enable, center(flop)), "A2": in_range_next,
            "B1": hold, "B2": hold, "Y": in_range_data})
wire(flop, {"D": in_range_data})
stages.append(("in-range mux", gate))

# Gate the keep-valid flop into keep for every reader of it
keep = new_net("eco1_keep")
gate = take("NOR2x1", midpoint(center(flop), center(valid_flop)))
wire(gate, {"A": valid_inverted, "B": in_range_inverted, "Y": keep})
stages.append(("keep", gate))

keep_inverted = new_net("eco1_keep_n")
gate = take("INVx1", center(gate))
wire(gate, {"A": keep, "Y": keep_inverted})
stages.append(("keep inverted", gate))
for iterm in valid_loads:
    iterm.disconnect()
    iterm.connect(keep_inverted)

# Clear the first-record flag only on records that are sent
first_data = new_net("eco1_first_data")
if first_is_oai21:
    # Put B & (tile_first_n | in_range_next) in place of B, which takes the enable's place in the OR term
    first_data_pin = first_gate.findITerm("B")
    gate = take("AO22x1", center(first_gate))
    wire(gate, {"A1": first_data_pin.getNet(), "A2": first_inverted,
                "B1": first_data_pin.getNet(), "B2": in_range_next, "Y": first_data})
    first_data_pin.disconnect()
    first_data_pin.connect(first_data)
    stages.append(("first-record data", gate))
else:
    # Hold the flag with D | (tile_first & !in_range_next), which is exact because an end
    # entry is never clipped and reset still sets the flag
    first_hold = new_net("eco1_first_hold")
    gate = take("NOR2x1", center(first_flop))
    wire(gate, {"A": first_inverted, "B": in_range_next, "Y": first_hold})
    stages.append(("first-record hold", gate))

    first_pin = first_flop.findITerm("D")
    first_next = first_pin.getNet()
    gate = take("AO22x1", center(first_flop))
    wire(gate, {"A1": first_next, "A2": first_next, "B1": first_hold, "B2": first_hold, "Y": first_data})
    first_pin.disconnect()
    first_pin.connect(first_data)
    stages.append(("first-record data", gate))

# List the gates and the groups they come from
groups = sorted({inst.getName().rsplit("_", 2)[0] for inst in used})
with open(os.path.join(reports, "change1_gates.txt"), "w") as handle:
    for meaning, inst in stages:
        x, y = center(inst)
        line = f"{meaning:24s} {inst.getName():22s} {inst.getMaster().getName():22s} ({x:6.1f}, {y:5.1f})"
        handle.write(line + "\n")
        print("eco: " + line)
print(f"eco: {len(used)} spare gates from {len(groups)} groups: {' '.join(groups)}")
if len(used) > 30:
    sys.exit("eco: more than 30 spare gates")

# Check that no cell was added or moved
now = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()}
if now.keys() != placed.keys():
    sys.exit(f"eco: the cell count changed from {len(placed)} to {len(now)}")
moved = [name for name, spot in now.items() if spot != placed[name]]
if moved:
    sys.exit(f"eco: {len(moved)} cells moved, {moved[0]} first")
print(f"eco: {len(now)} cells, none added or moved")

# Time the changed paths on placement wires
tcl("estimate_parasitics -placement")
flop_name = flop.getName()
key_flops = pins([f"{key_flop.getName()}/CLK" for key_flop, _ in key])
chain_ends = pins([f"{cell.getName()}/Y" for title, cell in stages if title.endswith("carry 8")])
checks = [
    ("in-range flop", f"-to [get_pins {{{flop_name}/D}}]"),
    ("comparator chains", f"-through {chain_ends}"),
    ("comparator chains from the key", f"-from {key_flops} -through {chain_ends}"),
    ("in-range flop onward", f"-from [get_pins {{{flop_name}/CLK}}]"),
    ("tile first", "-to [get_pins {u_slot_assigner.tile_first_reg/D}]"),
    ("keep stage", f"-to {keep_stage}"),
    ("slot counter", f"-to {slot_counter}"),
    ("z range registers onward", z_range_flops),
]
after = {}
for title, selection in checks:
    after[title] = worst(selection)
    tcl(f"report_checks -path_delay max {selection} -digits 1 -fields {{fanout cap slew}} >> {timing_report}")
after["design"] = design_worst()
print(f"eco: paths before and after the change are in {timing_report}")

# Summarize the slacks and the cost to the keep stage
print(f"timing: {'path':36s} {'before':>8s} {'after':>8s}")
for title, slack in after.items():
    earlier = f"{before[title]:8.1f}" if title in before else f"{'':8s}"
    print(f"timing: {title:36s} {earlier} {slack:8.1f} ps")
for title in ("keep stage", "slot counter", "z range registers onward"):
    print(f"timing: {title} loses {before[title] - after[title]:.1f} ps to the change")

# Time again with the z range held for two cycles into the clip
# Rule R2 keeps the z range constant while records of a tile reach the slot
# assigner, so this exception is sound. It is a what-if for revision B's SDC.
clip_flops = pins([f"{flop_name}/D", "u_slot_assigner.tile_first_reg/D"])
z_range_clocks = z_range_flops.replace("-from ", "")
tcl(f"set_multicycle_path 2 -setup -from {z_range_clocks} -to {clip_flops}")
tcl(f"set_multicycle_path 1 -hold -from {z_range_clocks} -to {clip_flops}")
for title, selection in (("keep stage", f"-to {keep_stage}"), ("z range registers onward", z_range_flops)):
    slack = worst(selection)
    print(f"timing: with the z range over two cycles, {title} {slack:.1f} ps, "
          f"{before[title] - slack:.1f} ps below revision A")

# Save the changed database
tcl(f"write_db {target}")
print(f"eco: wrote {target}")
