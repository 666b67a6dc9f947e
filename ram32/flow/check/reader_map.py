# Reader map of a placed database, derivative on 256x32 memories
#
# For each reader: the share of its registers in its channel and mouth by
# register group, their distance from the read pins of the copy's two halves and
# from the reader's level-1 node, and the units on the other end of the paths
# of the registers that lie outside, north and south apart. A path is followed
# through unnamed logic, which flat synthesis leaves without a unit's name, to
# the first register, macro pin or port, up to a depth of four cells, and nets
# of more than 40 pins (clock, reset, scan enable and broadcast bits) are not
# followed. It reads the database as it stands and starts no stage.
#
# Usage: openroad -python ram32/flow/check/reader_map.py DATABASE

import collections
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
design.evalTclString("source flow/settings/common.tcl; source flow/settings/floorplan.tcl; "
                     "source flow/settings/place.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
mouth_depth = float(setting("channel_mouth_depth"))
slots = setting("macro_slots").split()
row_of = {int(copy): row for _, row, copy in zip(slots[0::3], slots[1::3], slots[2::3])}

# Level-1 node of each reader
# A level-1 node has no registers of its own: it is the logic between its two
# readers' leaf heads and the level-2 FIFO that it fills. Reader 4 feeds the
# root, whose registers stand in for its node.
node_of = {}
for node in range(4):
    first = 2 * node + (1 if node >= 2 else 0)
    node_of[first] = node_of[first + 1] = f"gen_level2[{node % 2}].u_node.gen_fifo_{'a' if node < 2 else 'b'}."
node_of[4] = "u_root."

groups = [("word", r"word_|inflight"), ("leaf FIFO", r"ring|leaf_"), ("tile", r"[xyz]_|enable|next_word|stop_word|tile_keys"),
          ("candidate", r"c_|gap._held"), ("control", r".")]


def group_of(name):
    local = name.split("u_reader.", 1)[1]
    for group, pattern in groups:
        if re.match(pattern, local):
            return group
    return "control"


def unit_of(name):
    """Name the unit of a named cell, or None for unnamed logic."""
    flat = name.replace("\\", "")
    match = re.match(r"gen_copy\[(\d+)\]\.(u_\w+)", flat)
    if match:
        return f"{match.group(2)[2:]} {match.group(1)}"
    match = re.match(r"(gen_level\d\[\d+\]|u_\w+)", flat)
    if match:
        return match.group(1).replace("gen_", "").replace("[", " ").replace("]", "").replace("u_", "")
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# Channels, mouths and read pins of every copy
macros = {}
for inst in block.getInsts():
    match = re.search(r"gen_copy\W+(\d+)\W+u_sram\W+(u_ram_\w+)$", inst.getName())
    if match and inst.getMaster().isBlock():
        macros.setdefault(int(match.group(1)), {})[match.group(2)] = inst
band_low = max(inst.getBBox().yMax() for pair in macros.values() for inst in pair.values()
               if inst.getBBox().yMin() == core.yMin()) / dbu
band_high = min(inst.getBBox().yMin() for pair in macros.values() for inst in pair.values()
                if inst.getBBox().yMax() == core.yMax()) / dbu
if len(macros) != 9:
    sys.exit(f"map: expected 9 copies, found {len(macros)}")
area = {}
read_pins = {}
for copy, pair in macros.items():
    low, high = pair["u_ram_low"].getBBox(), pair["u_ram_high"].getBBox()
    x0, x1 = min(low.xMax(), high.xMax()) / dbu, max(low.xMin(), high.xMin()) / dbu
    y0, y1 = low.yMin() / dbu, low.yMax() / dbu
    if low.yMin() != high.yMin():
        sys.exit(f"map: copy {copy}'s halves stand in different rows, which this map does not read")
    mouth = (x0, y0 - mouth_depth, x1, y0) if row_of[copy] == "N" else (x0, y1, x1, y1 + mouth_depth)
    area[copy] = ((x0, y0, x1, y1), mouth)
    points = []
    for inst in pair.values():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().startswith("rd_out"):
                found, x, y = iterm.getAvgXY()
                if found:
                    points.append((x / dbu, y / dbu))
    if not points:
        sys.exit(f"map: copy {copy} has no read pins")
    read_pins[copy] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points),
                       min(p[1] for p in points), max(p[1] for p in points))


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


# Registers of each reader, and each level-1 node's logic
registers = collections.defaultdict(list)
targets = collections.defaultdict(set)
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    match = re.match(r"gen_copy\[(\d+)\]\.u_reader\.", name)
    if match:
        registers[int(match.group(1))].append(inst)
    for copy, node in node_of.items():
        if name.startswith(node):
            targets[node].add(inst.getId())


def cone(starts, forward, depth=8):
    """Unnamed cells within depth of the start cells, forward or backward."""
    found = set()
    frontier = list(starts)
    for _ in range(depth):
        next_frontier = []
        for cell in frontier:
            for iterm in cell.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > 40:
                    continue
                if iterm.isOutputSignal() != forward:
                    continue
                for other in net.getITerms():
                    target = other.getInst()
                    if other.isOutputSignal() == forward or target.getId() in found:
                        continue
                    if unit_of(target.getName()) is None and not target.getMaster().isBlock():
                        found.add(target.getId())
                        next_frontier.append(target)
        frontier = next_frontier
    return found


node_centre = {}
for node in set(node_of.values()):
    heads = [inst for copy, name in node_of.items() if name == node for inst in registers[copy]
             if "leaf_head" in inst.getName()]
    ends = [block.findInst(inst.getName()) for inst in block.getInsts() if inst.getId() in targets[node]]
    logic = cone(heads, True) & cone(ends, False)
    points = [centre(inst) for inst in block.getInsts() if inst.getId() in logic]
    if not points:
        sys.exit(f"map: no logic found between the leaf heads and {node}")
    node_centre[node] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    print(f"map: level-1 node into {node[:-1]}: {len(points)} cells around ({node_centre[node][0]:.1f}, "
          f"{node_centre[node][1]:.1f})")


def endpoints(inst, own):
    """Units at the far end of the register's paths, through unnamed logic."""
    found = collections.Counter()
    seen = {inst.getId()}
    frontier = [inst]
    for _ in range(4):
        next_frontier = []
        for cell in frontier:
            for iterm in cell.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND") or net.getITermCount() > 40:
                    continue
                for other in net.getITerms():
                    target = other.getInst()
                    if target.getId() in seen:
                        continue
                    seen.add(target.getId())
                    unit = unit_of(target.getName())
                    if target.getMaster().isBlock():
                        found["SRAM " + ("own" if unit == own.replace("reader", "sram") else "other")] += 1
                    elif unit is None:
                        next_frontier.append(target)
                    else:
                        found["own reader" if unit == own else unit] += 1
                if net.getBTermCount():
                    found["port"] += net.getBTermCount()
        frontier = next_frontier
    return found


print(f"map: {sys.argv[1]}")
print(f"map: band from {band_low:.3f} to {band_high:.3f} um, mouth {mouth_depth:.1f} um")
for copy in sorted(registers):
    (channel, mouth) = area[copy]
    row = row_of[copy]
    pins = read_pins[copy]
    node = node_centre.get(node_of[copy])
    cells = registers[copy]
    held = [inst for inst in cells if inside(centre(inst), channel) or inside(centre(inst), mouth)]
    print(f"map: reader {copy} ({'north' if row == 'N' else 'south'} row), channel x {channel[0]:.1f} to "
          f"{channel[2]:.1f}, read pins y {pins[2]:.1f} to {pins[3]:.1f}, level-1 node at "
          f"({node[0]:.1f}, {node[1]:.1f}); {len(held)} of {len(cells)} registers "
          f"({100 * len(held) / len(cells):.0f}%) in channel and mouth")
    for group, _ in groups:
        members = [inst for inst in cells if group_of(inst.getName().replace("\\", "")) == group]
        if not members:
            continue
        points = [centre(inst) for inst in members]
        inside_share = sum(1 for p in points if inside(p, channel) or inside(p, mouth)) / len(points)
        to_pins = sum(abs(p[0] - pins[0]) + abs(p[1] - pins[1]) for p in points) / len(points)
        to_node = sum(abs(p[0] - node[0]) + abs(p[1] - node[1]) for p in points) / len(points)
        east = sum(p[0] for p in points) / len(points) - (channel[0] + channel[2]) / 2
        band = sum(1 for p in points if band_low <= p[1] < band_high) / len(points)
        print(f"map:   {group:9s} {len(members):4d} registers, {100 * inside_share:5.1f}% held, "
              f"{to_pins:5.1f} um to read pins, {to_node:5.1f} um to level-1 node, centroid "
              f"{east:+6.1f} um east of the channel, {100 * band:5.1f}% in the band")
    outside = [inst for inst in cells if inst not in held]
    pulls = collections.Counter()
    for inst in outside:
        pulls.update(endpoints(inst, f"reader {copy}"))
    total = sum(pulls.values())
    if total:
        ranked = ", ".join(f"{unit} {100 * count / total:.0f}%" for unit, count in pulls.most_common(6))
        print(f"map:   outside registers' path ends: {ranked}")
