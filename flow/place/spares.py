# Spare cell groups

import math
import sys

import odb
from openroad import Design, Tech

mode, source, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
design.evalTclString("source flow/settings/common.tcl; source flow/settings/floorplan.tcl; "
                     "source flow/settings/place.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


dbu = block.getDbUnitsPerMicron()
reach = float(setting("spare_reach"))
tie_master = db.findMaster(setting("tie_low_cell"))


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getSigType() == "SIGNAL"]


# Map the rows and what already sits in them
rows = {}
row_orient = {}
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append([box.xMin(), box.xMax(), row.getSite().getWidth(), []])
    row_orient[box.yMin()] = row.getOrient()
row_height = block.getRows()[0].getSite().getHeight()
for inst in block.getInsts():
    if not inst.isFixed() or inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for segment in rows.get(box.yMin(), []):
        if box.xMin() < segment[1] and box.xMax() > segment[0]:
            segment[3].append((box.xMin(), box.xMax()))


def fit(x, y, width):
    """Return a free site position for a cell of this width near (x, y), in DBU."""
    row_ys = sorted(rows, key=lambda row_y: abs(row_y + row_height / 2 - y))
    for row_y in row_ys[:20]:
        for segment in sorted(rows[row_y], key=lambda s: 0 if s[0] <= x < s[1] else min(abs(s[0] - x), abs(s[1] - x))):
            start, end, site, taken = segment
            position = start + site * max(0, math.ceil((x - start) / site))
            position = min(position, end - width)
            for _ in range(2):
                for low, high in sorted(taken):
                    if position < high and position + width > low:
                        position = start + site * math.ceil((high - start) / site)
                if position + width <= end and all(position >= high or position + width <= low
                                                   for low, high in taken):
                    taken.append((position, position + width))
                    return position, row_y
    return None


def connect_supplies(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(block.findNet(setting("power_net")))
        elif iterm.getSigType() == "GROUND":
            iterm.connect(block.findNet(setting("ground_net")))


def place_cell(inst, x, y):
    connect_supplies(inst)
    spot = fit(x, y, inst.getMaster().getWidth())
    if spot is None:
        sys.exit(f"spares: no free sites near ({x / dbu:.1f}, {y / dbu:.1f})")
    inst.setOrient(row_orient[spot[1]])
    inst.setLocation(*spot)
    inst.setPlacementStatus("FIRM")

    # Keep repair from sizing or removing a spare gate. Spare flops stay free, because
    # a do-not-touch flop stops the clock tree builder.
    if not inst.getMaster().isSequential():
        inst.setDoNotTouch(True)
    return spot


def clock_root():
    """Follow the clock port through the clock mux to the first net with flops."""
    net = block.findBTerm("core_clk").getNet()
    for _ in range(8):
        loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
        if any(iterm.getInst().getMaster().isSequential() for iterm in loads):
            return net
        driver = next((iterm for iterm in loads if not iterm.getInst().getMaster().isSequential()), None)
        if driver is None:
            break
        net = next(iterm.getNet() for iterm in driver.getInst().getITerms()
                   if iterm.getIoType() == "OUTPUT")
    sys.exit("spares: cannot find the clock root net")


if mode == "reserve":
    # Size the groups from the cell area
    recipe = setting("spare_group").split()
    group = [(db.findMaster(name), int(count)) for name, count in zip(recipe[0::2], recipe[1::2])]
    group_area = sum(area(master) * count for master, count in group) + area(tie_master)
    cell_area = sum(area(inst.getMaster()) for inst in block.getInsts()
                    if not inst.getMaster().isBlock()
                    and inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE"))
    wanted = round(float(setting("spare_share")) * cell_area / group_area)

    # Lay a grid over the rows and keep the points clear of the SRAMs
    core = block.getCoreArea()
    halo = float(setting("macro_halo")) + 1.0
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin() / dbu - halo, box.yMin() / dbu - halo,
                           box.xMax() / dbu + halo, box.yMax() / dbu + halo))
    x0, y0, x1, y1 = (v / dbu for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))

    def grid(pitch):
        columns = max(1, round((x1 - x0) / pitch))
        lines = max(1, round((y1 - y0) / pitch))
        step_x, step_y = (x1 - x0) / columns, (y1 - y0) / lines
        points = []
        for j in range(lines):
            for i in range(columns):
                x, y = x0 + step_x * (i + 0.5), y0 + step_y * (j + 0.5)
                if not any(mx0 <= x <= mx1 and my0 <= y <= my1 for mx0, my0, mx1, my1 in macros):
                    points.append((x, y))
        return points

    pitch = 20.0
    best = None
    for _ in range(40):
        points = grid(pitch)
        if best is None or abs(len(points) - wanted) < abs(len(best[1]) - wanted):
            best = (pitch, points)
        pitch *= (len(points) / wanted) ** 0.25
    pitch, points = best
    print(f"spares: {len(points)} groups on a {pitch:.1f} um pitch, "
          f"{len(points) * group_area:.1f} um2 ({100 * len(points) * group_area / cell_area:.2f}% "
          f"of {cell_area:.1f} um2)")

    # Place each group, inputs tied low
    clock = clock_root()
    scan_enable = block.findBTerm(setting("scan_enable_port")).getNet()
    for index, (x, y) in enumerate(points):
        prefix = f"spare_{index:03d}"
        tie = odb.dbInst_create(block, tie_master, f"{prefix}_tie")
        low = odb.dbNet_create(block, f"{prefix}_low")
        tie.findITerm("L").connect(low)
        place_cell(tie, round(x * dbu), round(y * dbu))
        number = 0
        for master, count in group:
            for _ in range(count):
                inst = odb.dbInst_create(block, master, f"{prefix}_{master.getName().split('_')[0].lower()}_{number}")
                number += 1
                for iterm in inputs(inst):
                    iterm.connect(low)
                if master.isSequential():
                    inst.findITerm("CLK").connect(clock)
                    inst.findITerm("SE").connect(scan_enable)
                place_cell(inst, round(x * dbu), round(y * dbu))

    # Check the reach from every row
    worst = 0.0
    for row_y, segments in rows.items():
        for start, end, _, _ in segments:
            for position in range(start, end, round(2 * dbu)):
                px, py = position / dbu, row_y / dbu
                worst = max(worst, min(math.hypot(px - x, py - y) for x, y in points))
    print(f"spares: farthest row site is {worst:.1f} um from a group (reach {reach:.0f} um)")
    if worst > reach:
        sys.exit("spares: some rows are out of reach of every group")

elif mode == "majority":
    # Stock majority cells in the groups beside the slot assigner
    pattern = setting("spare_majority_near")
    targets = [center(inst) for inst in block.getInsts() if pattern in inst.getName()]
    if not targets:
        sys.exit(f"spares: no cell matches {pattern}")
    majority = db.findMaster(setting("spare_majority_cell"))
    count = int(setting("spare_majority_count"))
    groups = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_") and name.endswith("_tie"):
            groups[name[:-4]] = inst
    stocked = 0
    for prefix, tie in sorted(groups.items()):
        x, y = center(tie)
        if min(math.hypot(x - tx, y - ty) for tx, ty in targets) > reach:
            continue
        low = tie.findITerm("L").getNet()
        for number in range(count):
            inst = odb.dbInst_create(block, majority, f"{prefix}_maj_{number}")
            for iterm in inputs(inst):
                iterm.connect(low)
            place_cell(inst, round(x * dbu), round(y * dbu))
        stocked += 1
    print(f"spares: {stocked} groups within {reach:.0f} um of {pattern} hold {count} "
          f"{majority.getName()} each")
    if not stocked:
        sys.exit("spares: no group lies near the slot assigner")

else:
    sys.exit(f"spares: unknown mode {mode}")

design.writeDb(target)
