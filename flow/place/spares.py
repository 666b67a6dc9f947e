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
    rows.setdefault(box.yMin(), []).append([box.xMin(), box.xMax(), []])
    row_orient[box.yMin()] = row.getOrient()
site_width = block.getRows()[0].getSite().getWidth()
row_height = block.getRows()[0].getSite().getHeight()
site_origin = min(segment[0] for segments in rows.values() for segment in segments)
for inst in block.getInsts():
    if not inst.isFixed() or inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for segment in rows.get(box.yMin(), []):
        if box.xMin() < segment[1] and box.xMax() > segment[0]:
            segment[2].append((box.xMin(), box.xMax()))


def free(row_y, low, high):
    for start, end, taken in rows.get(row_y, []):
        if start <= low and high <= end:
            return all(high <= used_low or low >= used_high for used_low, used_high in taken)
    return False


def fit_block(x, y, width, height):
    """Return the lower left corner, in DBU, of the free block of sites nearest (x, y)."""
    span = round(25.0 * dbu / site_width)
    first = round((x - site_origin - width / 2) / site_width)
    row_ys = sorted(rows)
    nearest = min(range(len(row_ys)), key=lambda index: abs(row_ys[index] + height * row_height / 2 - y))
    candidates = []
    for index in range(max(0, nearest - 12), min(len(row_ys) - height + 1, nearest + 13)):
        lines = row_ys[index:index + height]
        if lines[-1] - lines[0] != (height - 1) * row_height:
            continue
        for step in range(first - span, first + span + 1):
            left = site_origin + step * site_width
            distance = math.hypot(left + width / 2 - x, lines[0] + height * row_height / 2 - y)
            candidates.append((distance, left, lines))
    for _, left, lines in sorted(candidates):
        if all(free(row_y, left, left + width) for row_y in lines):
            for row_y in lines:
                for start, end, taken in rows[row_y]:
                    if start <= left < end:
                        taken.append((left, left + width))
            return left, lines
    return None


def connect_supplies(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(block.findNet(setting("power_net")))
        elif iterm.getSigType() == "GROUND":
            iterm.connect(block.findNet(setting("ground_net")))


def place_cell(inst, x, y):
    connect_supplies(inst)
    inst.setOrient(row_orient[y])
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")

    # Keep repair from sizing or removing a spare gate. Spare flops stay free, because
    # a do-not-touch flop stops the clock tree builder.
    if not inst.getMaster().isSequential():
        inst.setDoNotTouch(True)


def pack(widths, lines, reserved):
    """Return the block width and a (row, offset) slot per cell, filling the widest first."""
    width = math.ceil((sum(widths) + reserved) / lines)
    while True:
        used = [reserved] + [0] * (lines - 1)
        slots = [None] * len(widths)
        for index in sorted(range(len(widths)), key=lambda i: -widths[i]):
            line = next((line for line in range(lines) if used[line] + widths[index] <= width), None)
            if line is None:
                break
            slots[index] = (line, used[line])
            used[line] += widths[index]
        else:
            return width, slots
        width += 1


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

    # Lay out one block of sites for a group
    # The majority cells are placed in every group now and taken out of the groups away
    # from the slot assigner later, because global placement would fill any room left
    # for them.
    majority = db.findMaster(setting("spare_majority_cell"))
    gates = [master for master, count in group for _ in range(count)]
    cells = gates + [majority] * int(setting("spare_majority_count"))
    lines = int(setting("spare_rows"))
    tie_sites = tie_master.getWidth() // site_width
    block_sites, slots = pack([master.getWidth() // site_width for master in cells], lines, tie_sites)

    # Move the tie cell from the start of the first row to its middle
    middle = (block_sites - tie_sites) // 2
    first_row = sorted((offset, index) for index, (line, offset) in enumerate(slots) if line == 0)
    row_end = tie_sites + sum(cells[index].getWidth() // site_width for _, index in first_row)
    boundary = min([offset for offset, _ in first_row] + [row_end],
                   key=lambda offset: abs(offset - tie_sites - middle))
    slots = [(line, offset - tie_sites if line == 0 and offset < boundary else offset) for line, offset in slots]
    tie_offset = boundary - tie_sites
    print(f"spares: each group is {block_sites} sites ({block_sites * site_width / dbu:.2f} um) "
          f"over {lines} rows, tie cell at site {tie_offset}")

    # Place each group, inputs tied low
    clock = clock_root()
    scan_enable = block.findBTerm(setting("scan_enable_port")).getNet()
    for index, (x, y) in enumerate(points):
        spot = fit_block(x * dbu, y * dbu, block_sites * site_width, lines)
        if spot is None:
            sys.exit(f"spares: no free block of {block_sites} sites near ({x:.1f}, {y:.1f})")
        left, row_ys = spot
        prefix = f"spare_{index:03d}"
        tie = odb.dbInst_create(block, tie_master, f"{prefix}_tie")
        low = odb.dbNet_create(block, f"{prefix}_low")
        tie.findITerm("L").connect(low)
        place_cell(tie, left + tie_offset * site_width, row_ys[0])
        for number, (master, (line, offset)) in enumerate(zip(cells, slots)):
            if number >= len(gates):
                name = f"{prefix}_maj_{number - len(gates)}"
            else:
                name = f"{prefix}_{master.getName().split('_')[0].lower()}_{number}"
            inst = odb.dbInst_create(block, master, name)
            for iterm in inputs(inst):
                iterm.connect(low)
            if master.isSequential():
                inst.findITerm("CLK").connect(clock)
                inst.findITerm("SE").connect(scan_enable)
            place_cell(inst, left + offset * site_width, row_ys[line])

    # Check the size of every group
    members = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            members.setdefault(inst.getName()[:9], []).append(inst)
    bound = float(setting("spare_bound"))
    spread = 0.0
    for prefix, insts in members.items():
        tie_x, tie_y = center(block.findInst(f"{prefix}_tie"))
        spread = max([spread] + [math.hypot(center(inst)[0] - tie_x, center(inst)[1] - tie_y) for inst in insts])
    print(f"spares: farthest member is {spread:.2f} um from its tie cell (bound {bound:.1f} um)")
    if spread > bound:
        sys.exit("spares: a group is larger than the bound")

    # Check the reach from every row
    boxes = []
    for insts in members.values():
        corners = [inst.getBBox() for inst in insts]
        boxes.append((min(box.xMin() for box in corners) / dbu, min(box.yMin() for box in corners) / dbu,
                      max(box.xMax() for box in corners) / dbu, max(box.yMax() for box in corners) / dbu))
    worst = 0.0
    for row_y, segments in rows.items():
        for start, end, _ in segments:
            for position in range(start, end, round(2 * dbu)):
                px, py = position / dbu, (row_y + row_height / 2) / dbu
                worst = max(worst, min(math.hypot(max(px - bx0, bx1 - px), max(py - by0, by1 - py))
                                       for bx0, by0, bx1, by1 in boxes))
    print(f"spares: farthest row site is {worst:.1f} um from the far corner of a group (reach {reach:.0f} um)")
    if worst > reach:
        sys.exit("spares: some rows are out of reach of every group")

elif mode == "majority":
    # Keep the majority cells only in the groups beside the slot assigner
    pattern = setting("spare_majority_near")
    targets = [center(inst) for inst in block.getInsts() if pattern in inst.getName()]
    if not targets:
        sys.exit(f"spares: no cell matches {pattern}")
    count = int(setting("spare_majority_count"))
    groups = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_") and name.endswith("_tie"):
            groups[name[:-4]] = inst
    stocked = 0
    for prefix, tie in sorted(groups.items()):
        x, y = center(tie)
        held = [block.findInst(f"{prefix}_maj_{number}") for number in range(count)]
        if None in held:
            sys.exit(f"spares: {prefix} lacks its reserved majority cells")
        if min(math.hypot(x - tx, y - ty) for tx, ty in targets) <= reach:
            stocked += 1
            continue
        for inst in held:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
    print(f"spares: {stocked} groups within {reach:.0f} um of {pattern} keep {count} "
          f"{setting('spare_majority_cell')} each, {len(groups) - stocked} groups release their room")
    if not stocked:
        sys.exit("spares: no group lies near the slot assigner")

else:
    sys.exit(f"spares: unknown mode {mode}")

design.writeDb(target)
