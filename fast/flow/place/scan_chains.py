# Scan chain stitching by location and clock branch

import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
design.evalTclString("source flow/settings/common.tcl; source flow/settings/place.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


dbu = block.getDbUnitsPerMicron()
chains = int(setting("scan_chains"))
scan_master = setting("scan_flop").split("x")[0]


def port_bits(prefix):
    found = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", bterm.getName())
        if match:
            found[int(match.group(1))] = bterm
    if sorted(found) != list(range(chains)):
        sys.exit(f"scan: expected {prefix}[0] to {prefix}[{chains - 1}]")
    return [found[index] for index in range(chains)]


def port_net(bterm):
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(net)
    return net


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# Find the synchronizer's first stage
# It is the flop whose D is fed from the reset port, directly or through buffers.
first_stages = set()
nets = [block.findBTerm(setting("sync_input_port")).getNet()]
for _ in range(4):
    following = []
    for net in nets:
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if inst.getMaster().isSequential() and iterm.getMTerm().getName() == "D":
                first_stages.add(inst.getName())
            elif inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
                following += [out.getNet() for out in inst.getITerms()
                              if out.getIoType() == "OUTPUT" and out.getNet() is not None]
    nets = following
if not first_stages:
    sys.exit("scan: cannot find the synchronizer's first stage")
print(f"scan: synchronizer first stage {' '.join(sorted(first_stages))}")

# Split the flops into strips from west to east
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith(scan_master) and inst.isPlaced()]
flops.sort(key=lambda inst: location(inst)[0])
strips = [flops[len(flops) * index // chains:len(flops) * (index + 1) // chains]
          for index in range(chains)]

# Find the scan pins
scan_in = port_bits(setting("scan_in_port"))
scan_out = port_bits(setting("scan_out_port"))


def pin_location(bterm):
    pins = bterm.getBPins()
    if not pins:
        sys.exit(f"scan: {bterm.getName()} is not placed")
    box = pins[0].getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distance(inst, point):
    x, y = location(inst)
    return abs(x - point[0]) + abs(y - point[1])


def unfit(inst):
    net = inst.findITerm("QN").getNet()
    return inst.getName() in first_stages or (net is not None and len(net.getBTerms()) > 0)


# Name the clock branch of each flop
# A flop's clock net is the output of its clock gate, or the free clock. A hop
# between two branches meets the skew between them in hold, so each strip visits
# the flops of one branch before the next.
def branch(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else ""


def gated(inst):
    net = inst.findITerm("CLK").getNet()
    driver = net.getFirstOutput() if net is not None else None
    return driver is not None and driver.getInst().getMaster().getName().startswith("ICG")


# Order each strip by branch, the branches north to south by their mean y, and
# each branch north to south in bands, alternating direction
# The chain then starts on a flop near its scan_in pin and ends on a flop near
# its scan_out pin that may drive the port. The plan holds each chain end within
# 15 um of its pin (make plan-check), so both are taken within end_reach, which
# leaves 3 um for legalisation. Both are port registers, which must lie near the
# mean clock arrival, so within that reach a flop of the free tree comes first,
# then any flop of a gated branch, whose end the tree moves to the leaf behind
# the same gate that arrives nearest the mean, and the spare flops, which sit on
# leaves of their own, only where the reach holds nothing else. Where the reach
# holds no flop at all, the nearest one serves.
end_reach = 12.0


def chain_end(candidates, point):
    """Pick the flop that ends a chain at a scan pin."""
    near = [inst for inst in candidates if distance(inst, point) <= end_reach]
    kept = [inst for inst in near if not inst.getName().startswith("spare_")]
    free = [inst for inst in kept if not gated(inst)]
    return min(free or kept or near or candidates, key=lambda inst: distance(inst, point))


band = 4 * block.getRows()[0].getSite().getHeight() / dbu
core_top = block.getCoreArea().yMax() / dbu
orders = []
hops = 0
for index, strip in enumerate(strips):
    members = {}
    for inst in strip:
        members.setdefault(branch(inst), []).append(location(inst)[1])
    rank = {name: position for position, name in
            enumerate(sorted(members, key=lambda name: -sum(members[name]) / len(members[name])))}

    def key(inst):
        x, y = location(inst)
        level = int((core_top - y) // band)
        return rank[branch(inst)], level, x if level % 2 == 0 else -x
    order = sorted(strip, key=key)

    start = chain_end(order, pin_location(scan_in[index]))
    order.remove(start)
    order.insert(0, start)
    fit = [inst for inst in order[1:] if not unfit(inst)]
    if not fit:
        sys.exit(f"scan: strip {index} has no flop that can end a chain")
    end = chain_end(fit, pin_location(scan_out[index]))
    order.remove(end)
    order.append(end)
    orders.append(order)
    hops += sum(branch(first) != branch(second) for first, second in zip(order, order[1:]))

# Detach the scan outputs from their tie cells
removed = 0
for bterm in scan_out:
    net = bterm.getNet()
    if net is None:
        continue
    bterm.disconnect()
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    loads = [iterm for iterm in net.getITerms() if iterm.getIoType() != "OUTPUT"]
    if not loads and not net.getBTerms():
        for iterm in drivers:
            odb.dbInst_destroy(iterm.getInst())
            removed += 1
        odb.dbNet_destroy(net)
print(f"scan: scan outputs detached, {removed} tie cells removed")

# Stitch each chain
for index, order in enumerate(orders):
    previous = port_net(scan_in[index])
    for inst in order:
        scan_input = inst.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        previous = inst.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"{inst.getName()}_scan")
            inst.findITerm("QN").connect(previous)
    last = order[-1].findITerm("QN")
    if last.getNet() is None:
        last.connect(odb.dbNet_create(block, scan_out[index].getName()))
    scan_out[index].connect(last.getNet())

# Report the chains
lengths = [len(order) for order in orders]
spares = [sum(inst.getName().startswith("spare_") for inst in order) for order in orders]
for index, order in enumerate(orders):
    xs = [location(inst)[0] for inst in order]
    print(f"scan: chain {index} has {lengths[index]} flops ({spares[index]} spare) "
          f"from x {min(xs):.1f} to {max(xs):.1f} um, "
          f"starts {distance(order[0], pin_location(scan_in[index])):.1f} um from "
          f"{scan_in[index].getName()}, ends {distance(order[-1], pin_location(scan_out[index])):.1f} um "
          f"from {scan_out[index].getName()} on {order[-1].getName()}")
wire = sum(abs(location(first)[0] - location(second)[0]) + abs(location(first)[1] - location(second)[1])
           for order in orders for first, second in zip(order, order[1:]))
print(f"scan: {hops} hops between clock branches, {wire:.0f} um of flop-to-flop distance")
if max(lengths) - min(lengths) > 1:
    sys.exit("scan: chains are not balanced within one flop")
with open("build/flow/place/ocg.chains", "w") as handle:
    for index, order in enumerate(orders):
        handle.write(f"chain {index} {scan_in[index].getName()} {scan_out[index].getName()} "
                     f"{' '.join(inst.getName() for inst in order)}\n")

design.writeDb(sys.argv[2])
