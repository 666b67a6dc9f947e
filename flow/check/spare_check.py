# Spare cell groups against the plan

import math
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
global_placement = sys.argv[2:3] == ["global"]
block = design.getBlock()
design.evalTclString("source flow/settings/common.tcl; source flow/settings/place.tcl")

# The specification's limits and group contents
share_range = (0.02, 0.03)
reach = 20.0
bound = 3.0
contents = {"NAND2": 2, "NOR2": 2, "AOI21": 2, "AOI22": 1, "AOI222": 1, "INV": 3,
            "BUF": 1, "AO22": 1, "SDFH": 1, "TIELO": 1}
spare_flop = "SDFHx1"
physical = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")

failures = []


def setting(name):
    return design.evalTclString(f"set {name}")


def check(condition, message):
    print(f"check: {'pass' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


dbu = block.getDbUnitsPerMicron()
majority_near = setting("spare_majority_near")
majority_count = int(setting("spare_majority_count"))


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def family(master_name):
    return re.sub(r"x\d*(p\d+)?[a-z]*$", "", master_name.split("_")[0])


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")]


def sources(net, depth=40):
    """Return the input ports and cell types reached backwards from a net through logic."""
    ports, passed, seen, nets = set(), set(), set(), [net]
    for _ in range(depth):
        following = []
        for current in nets:
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            ports |= {bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "INPUT"}
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.getIoType() != "OUTPUT" or inst.getMaster().isSequential():
                    continue
                passed.add(inst.getMaster().getName())
                following += [term.getNet() for term in signal_inputs(inst)]
        nets = following
    return ports, passed


# Gather the groups
groups = {}
for inst in block.getInsts():
    match = re.fullmatch(r"spare_(\d+)_(.+)", inst.getName())
    if match:
        groups.setdefault(match.group(1), []).append(inst)
check(bool(groups), f"{len(groups)} spare groups found")
if not groups:
    print("check: FAIL, no spare groups")
    sys.exit(1)

spares = [inst for members in groups.values() for inst in members]
spare_names = {inst.getName() for inst in spares}
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in physical
         and not inst.getMaster().getType().startswith("ENDCAP")]
logic = [inst for inst in cells if inst.getName() not in spare_names]

# Share of the cell area
spare_area = sum(area(inst) for inst in spares)
logic_area = sum(area(inst) for inst in logic)
share = spare_area / logic_area
check(share_range[0] <= share <= share_range[1],
      f"spare area {spare_area:.1f} um2 is {100 * share:.2f}% of {logic_area:.1f} um2 of logic cells, "
      f"within {100 * share_range[0]:.0f} to {100 * share_range[1]:.0f}%")

# Contents and names by group
# Names follow the spare script: spare_NNN_tie, spare_NNN_<cell>_<n> and spare_NNN_maj_<n>.
slot_assigner = [center(inst) for inst in logic if majority_near in inst.getName()]
check(bool(slot_assigner), f"{len(slot_assigner)} cells of {majority_near} found")
wrong_contents, misnamed, unplaced, majority_groups, majority_wrong = [], [], [], [], []
for number, members in sorted(groups.items()):
    found = {}
    majority = 0
    for inst in members:
        master = inst.getMaster().getName()
        suffix = inst.getName()[len(f"spare_{number}_"):]
        if suffix == "tie":
            right = master.startswith("TIE")
        elif suffix.startswith("maj_"):
            right = master.startswith("MAJ")
            majority += 1
        else:
            right = re.fullmatch(re.escape(master.split("_")[0].lower()) + r"_\d+", suffix) is not None
        if not right:
            misnamed.append(f"{inst.getName()} ({master})")
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        if not master.startswith("MAJ"):
            found[family(master)] = found.get(family(master), 0) + 1
        if master.startswith("SDFH") and not master.startswith(spare_flop + "_"):
            wrong_contents.append(f"spare_{number} has {master}")
    if found != contents:
        differences = [f"{name} {found.get(name, 0)}/{contents.get(name, 0)}"
                       for name in sorted(set(found) | set(contents)) if found.get(name, 0) != contents.get(name, 0)]
        wrong_contents.append(f"spare_{number} ({', '.join(differences)})")
    if majority:
        majority_groups.append(number)
        if majority != majority_count:
            majority_wrong.append(f"spare_{number} holds {majority}")
check(not wrong_contents, f"every group holds {', '.join(f'{count} {name}' for name, count in contents.items())} "
      f"({len(wrong_contents)} differ{': ' + '; '.join(wrong_contents[:5]) if wrong_contents else ''})")
check(not misnamed, f"every spare named after its cell ({len(misnamed)} not"
      f"{': ' + ' '.join(misnamed[:5]) if misnamed else ''})")
check(not unplaced, f"every spare placed ({len(unplaced)} not)")

# Majority cells beside the slot assigner
# The spare script measures from the tie cell after global placement, and detailed
# placement moves cells after that, so the check allows 2 um either way.
ties = {number: center(next(inst for inst in members if inst.getName().endswith("_tie")))
        for number, members in groups.items() if any(inst.getName().endswith("_tie") for inst in members)}
distance = {number: min(math.hypot(x - sx, y - sy) for sx, sy in slot_assigner) if slot_assigner else math.inf
            for number, (x, y) in ties.items()}
near = {number for number, value in distance.items() if value <= reach - 2.0}
far_majority = [number for number in majority_groups if distance.get(number, math.inf) > reach + 2.0]
bare = sorted(near - set(majority_groups))
check(majority_groups and not majority_wrong,
      f"{len(majority_groups)} groups hold {majority_count} MAJx2 each"
      f"{' (' + '; '.join(majority_wrong[:5]) + ')' if majority_wrong else ''}")
check(not far_majority and not bare,
      f"MAJx2 exactly in the groups within {reach:.0f} um of {majority_near} "
      f"({len(far_majority)} too far, {len(bare)} near without)")

# Reach from every cell
# A cell counts as covered only when every member of one group lies within the
# reach, because a group whose gates were pushed apart does not serve a cell
# that sees only part of it.
members_at = {number: [center(inst) for inst in members] for number, members in groups.items()}
grid = {}
for number, points in members_at.items():
    for x, y in points:
        key = (int(x // reach), int(y // reach))
        grid.setdefault(key, set()).add(number)
# Before legalization, timing repair leaves buffers anywhere, even over a macro, so
# on a global placement only cells that stand on a row are judged.
row_height = block.getRows()[0].getSite().getHeight()
row_spans = {}
for row in block.getRows():
    box = row.getBBox()
    row_spans.setdefault(box.yMin() // row_height, []).append((box.xMin(), box.xMax()))
worst, worst_cell, out_of_reach, off_rows = 0.0, "", 0, 0
for inst in logic:
    x, y = center(inst)
    spans = row_spans.get(int(y * dbu) // row_height, [])
    if global_placement and not any(low <= x * dbu <= high for low, high in spans):
        off_rows += 1
        continue
    column, line = int(x // reach), int(y // reach)
    candidates = set().union(*(grid.get((column + i, line + j), set()) for i in (-1, 0, 1) for j in (-1, 0, 1)))
    nearest = min((max(math.hypot(x - mx, y - my) for mx, my in members_at[number]) for number in candidates),
                  default=math.inf)
    if nearest > worst:
        worst, worst_cell = nearest, inst.getName()
    if nearest > reach:
        out_of_reach += 1
if global_placement:
    print(f"check: skip {off_rows} cells off the rows, not judged before legalization")
check(out_of_reach == 0, f"{len(logic) - off_rows} cells with a whole group within {reach:.0f} um, farthest "
      f"{worst:.1f} um ({worst_cell}), {out_of_reach} beyond")

# Size of every group
split, widest = [], 0.0
for number, members in sorted(groups.items()):
    tie = next((center(inst) for inst in members if inst.getName().endswith("_tie")), None)
    if tie is None:
        split.append((math.inf, f"spare_{number} without a tie cell"))
        continue
    spread = max(math.hypot(x - tie[0], y - tie[1]) for x, y in members_at[number])
    widest = max(widest, spread)
    if spread > bound:
        split.append((spread, f"spare_{number} {spread:.1f} um"))
largest = ", ".join(text for _, text in sorted(split, reverse=True)[:6])
check(not split, f"every member within {bound:.0f} um of its tie cell, farthest {widest:.2f} um "
      f"({len(split)} groups beyond{': ' + largest if split else ''})")

# Tied inputs
floating, untied = [], []
for inst in spares:
    for iterm in signal_inputs(inst):
        pin = iterm.getMTerm().getName()
        if inst.getMaster().isSequential() and pin in ("CLK", "SE", "SI"):
            continue
        net = iterm.getNet()
        if net is None:
            floating.append(f"{inst.getName()}/{pin}")
            continue
        drivers = [term.getInst().getMaster() for term in net.getITerms() if term.getIoType() == "OUTPUT"]
        if len(drivers) != 1 or not drivers[0].getName().startswith("TIE"):
            untied.append(f"{inst.getName()}/{pin}")
check(not floating and not untied, f"every spare input on a tie cell net ({len(floating)} floating, "
      f"{len(untied)} on other nets{': ' + ' '.join((floating + untied)[:5]) if floating or untied else ''})")

# Spare flops on the clock
flops = [inst for inst in spares if inst.getMaster().isSequential()]
functional_clock_pins = {}
for inst in logic:
    if inst.getMaster().isSequential():
        clock_pin = inst.findITerm("CLK")
        if clock_pin is not None and clock_pin.getNet() is not None:
            name = clock_pin.getNet().getName()
            functional_clock_pins[name] = functional_clock_pins.get(name, 0) + 1
off_clock, gated, alone, leaves = [], [], [], set()
for inst in flops:
    net = inst.findITerm("CLK").getNet()
    if net is None:
        off_clock.append(inst.getName())
        continue
    ports, passed = sources(net)
    if not {"core_clk", "scan_clk"} <= ports:
        off_clock.append(inst.getName())
    if any(name.startswith("ICG") for name in passed):
        gated.append(inst.getName())
    if functional_clock_pins.get(net.getName(), 0) == 0:
        alone.append(inst.getName())
    leaves.add(net.getName())
check(not off_clock, f"{len(flops)} spare flops clocked from core_clk and scan_clk ({len(off_clock)} not"
      f"{': ' + ' '.join(off_clock[:5]) if off_clock else ''})")
check(not gated, f"spare flop clocks ungated ({len(gated)} behind a clock gate)")
print(f"check: {len(flops)} spare flops on {len(leaves)} clock leaf nets, {len(alone)} of them on a leaf "
      f"without design flops")
unenabled = [inst.getName() for inst in flops
             if setting("scan_enable_port") not in sources(inst.findITerm("SE").getNet())[0]]
check(not unenabled, f"spare flop scan enables from {setting('scan_enable_port')} ({len(unenabled)} not)")


# Spare flops on the chains
def successors(net):
    """Return the scan inputs and output ports that a net reaches through buffers and inverters."""
    scan_inputs, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(inst)
            elif inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
                nets += [term.getNet() for term in inst.getITerms()
                         if term.getIoType() == "OUTPUT" and term.getNet() is not None]
    return scan_inputs, ports


chained = {}
for index in range(int(setting("scan_chains"))):
    net = block.findBTerm(f"{setting('scan_in_port')}[{index}]").getNet()
    ends = []
    while net is not None:
        following, ends = successors(net)
        if len(following) != 1 or following[0].getName() in chained:
            break
        chained[following[0].getName()] = index
        net = following[0].findITerm("QN").getNet()
    check(ends == [f"{setting('scan_out_port')}[{index}]"], f"chain {index} reaches "
          f"{setting('scan_out_port')}[{index}], {sum(1 for i in chained.values() if i == index)} flops, "
          f"{sum(1 for inst in flops if chained.get(inst.getName()) == index)} spare")
unchained = [inst.getName() for inst in flops if inst.getName() not in chained]
check(not unchained, f"every spare flop has SI and QN on a chain ({len(unchained)} not"
      f"{': ' + ' '.join(unchained[:5]) if unchained else ''})")

if failures:
    print(f"check: FAIL, {len(failures)} items")
    sys.exit(1)
print("check: PASS")
