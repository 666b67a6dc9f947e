# Reader registers in the channels, and the west interface's beside its pins
#
# Run by the spare script's reserve step, with its map of taken sites.

import collections
import math
import re

halo = round(float(setting("macro_halo")) * dbu)
register_pattern = re.compile(r"gen_copy\[(\d+)\]\.u_reader\.(\w+?)(?:\[(\d+)\])?_reg$")


def place_at(inst, line, left):
    """Fix a register at a site and mark the site taken."""
    width = inst.getMaster().getWidth()
    for start, end, taken in rows[line]:
        if start <= left < end:
            taken.append((left, left + width))
    inst.setOrient(row_orient[line])
    inst.setLocation(left, line)
    inst.setPlacementStatus("FIRM")


def nearest_free(inst, line, goal, low, high, reach):
    """Return the free site nearest goal within [low, high], or None."""
    width = inst.getMaster().getWidth()
    step = round((goal - site_origin) / site_width)
    for shift in sorted(range(-reach, reach + 1), key=abs):
        left = site_origin + (step + shift) * site_width
        if low <= left and left + width <= high and free(line, left, left + width):
            return left
    return None


def spread_in_row(queue, line, x0, x1, count):
    """Fix up to count registers from the queue evenly across the free sites of one row."""
    openings = []
    for start, end, taken in rows[line]:
        cursor = max(start, x0)
        for used_low, used_high in sorted(taken) + [(min(end, x1), min(end, x1))]:
            if used_low > cursor and cursor < x1:
                openings.append((cursor, min(used_low, x1)))
            cursor = max(cursor, used_high)
    width = queue[0].getMaster().getWidth() if queue else 0
    room = sum((high - low) // width for low, high in openings) if width else 0
    count = min(count, room, len(queue))
    if not count:
        return 0
    gap = (sum(high - low for low, high in openings) - count * width) // count // site_width * site_width
    placed = 0
    for low, high in openings:
        cursor = low + gap // 2
        while placed < count:
            left = site_origin + math.ceil((cursor - site_origin) / site_width) * site_width
            if left + width > high:
                break
            place_at(queue.pop(0), line, left)
            placed += 1
            cursor = left + width + gap
    return placed


# Find each copy's halves, channel and band edge
halves = {}
for inst in block.getInsts():
    match = re.search(r"gen_copy\W+(\d+)\W+u_sram\W+u_ram_(low|high)$", inst.getName())
    if match and inst.getMaster().isBlock():
        halves.setdefault(int(match.group(1)), {})[match.group(2)] = inst
core = block.getCoreArea()
channels = {}
for copy, pair in halves.items():
    low, high = pair["low"].getBBox(), pair["high"].getBBox()
    north = low.yMax() == core.yMax()
    channels[copy] = (low.xMax() + halo, high.xMin() - halo, low.yMin() if north else low.yMax(), north,
                      low.yMin(), low.yMax())

# Collect each reader's registers by name and bit
registers = collections.defaultdict(lambda: collections.defaultdict(dict))
for inst in block.getInsts():
    match = register_pattern.match(inst.getName().replace("\\", ""))
    if match:
        registers[int(match.group(1))][match.group(2)][int(match.group(3) or 0)] = inst
if sorted(registers) != sorted(channels):
    sys.exit(f"readers: registers found for readers {sorted(registers)}, channels for {sorted(channels)}")
row_ys = sorted(rows)


def fix_word_buffer(copy, groups):
    """Fix each word bit's entries in a row beside the bit's read pin."""
    x0, x1 = channels[copy][:2]
    words = groups["word_data"]
    width = int(setting("reader_word_bits"))
    entries = len(words) // width
    placed = 0
    for half, pin_x, step in (("low", x0, 1), ("high", x1, -1)):
        pins = {}
        for iterm in halves[copy][half].getITerms():
            match = re.fullmatch(r"rd_out\[(\d+)\]", iterm.getMTerm().getName())
            if match:
                found, _, y = iterm.getAvgXY()
                pins[int(match.group(1))] = y
        offset = 0 if half == "low" else len(pins)
        for bit, y in sorted(pins.items()):
            line = min(row_ys, key=lambda row_y: abs(row_y + row_height / 2 - y))
            candidates = sorted(row_ys, key=lambda row_y: abs(row_y - line))[:5]
            for entry in range(entries):
                inst = words[entry * width + offset + bit]
                cell_width = inst.getMaster().getWidth()
                for row_y in candidates:
                    goal = pin_x + step * (entry * cell_width) - (cell_width if step < 0 else 0)
                    left = nearest_free(inst, row_y, goal, x0, x1, round(3 * cell_width / site_width))
                    if left is not None:
                        place_at(inst, row_y, left)
                        placed += 1
                        break
                else:
                    sys.exit(f"readers: no site beside the read pin for {inst.getName()}")
    return placed


def fix_in_channel(copy, groups, names, span, step, margin, label):
    """Fix named registers in every step-th channel row of a span from the band, margin clear of each face."""
    x0, x1, edge, north = channels[copy][:4]
    cells = [inst for name in setting(names).split() for _, inst in sorted(groups[name].items())]
    start, end = (float(value) * dbu for value in setting(span).split())
    if north:
        lines = [row_y for row_y in row_ys if edge + start <= row_y and row_y + row_height <= edge + end]
    else:
        lines = [row_y for row_y in row_ys if edge - end <= row_y and row_y + row_height <= edge - start][::-1]
    lines = lines[::step]
    queue = list(cells)
    for index, line in enumerate(lines):
        if queue:
            spread_in_row(queue, line, x0 + margin, x1 - margin, math.ceil(len(queue) / (len(lines) - index)))
    if queue:
        sys.exit(f"readers: channel {copy} has no room for {len(queue)} of its {len(cells)} {label} registers")
    return len(cells)


def fix_west_interface():
    """Fix the west interface's registers in the west column, in every other row beside the west pins."""
    pattern = re.compile(setting("west_register_pattern"))
    cells = sorted((inst for inst in block.getInsts() if pattern.match(inst.getName().replace("\\", ""))),
                   key=lambda inst: inst.getName())
    pins = [bterm.getBBox() for bterm in block.getBTerms() if bterm.getName().startswith("west_")]
    if not cells or not pins:
        sys.exit(f"readers: {len(cells)} west interface registers and {len(pins)} west pins found")
    x0 = core.xMin()
    x1 = min(pair["low"].getBBox().xMin() for pair in halves.values()) - halo
    low = min(pin.yMin() for pin in pins)
    high = max(pin.yMax() for pin in pins)
    lines = [row_y for row_y in row_ys if low <= row_y and row_y + row_height <= high][::2]
    queue = list(cells)
    for index, line in enumerate(lines):
        if queue:
            spread_in_row(queue, line, x0, x1, math.ceil(len(queue) / (len(lines) - index)))
    if queue:
        sys.exit(f"readers: the west column has no room for {len(queue)} of {len(cells)} west interface registers")
    return len(cells), (x1 - x0) / dbu, low / dbu, high / dbu


if mode == "reserve":
    count, width, low, high = fix_west_interface()
    print(f"readers: {count} west interface registers in the west column's {width:.1f} um, "
          f"every other row from {low:.1f} to {high:.1f} um beside the west pins")
    faces = round(float(setting("reader_face_margin")) * dbu)
    for copy, groups in sorted(registers.items()):
        words = fix_word_buffer(copy, groups)
        fifo = fix_in_channel(copy, groups, "reader_fifo_registers", "reader_fifo_span", 1, faces, "leaf FIFO")
        candidates = fix_in_channel(copy, groups, "reader_candidate_registers", "reader_candidate_span", 2, faces,
                                    "candidate")
        tile = fix_in_channel(copy, groups, "reader_tile_registers", "reader_tile_span", 3, 0, "tile")
        print(f"readers: reader {copy}, word buffer {words} registers beside its read pins, leaf FIFO {fifo}, "
              f"candidates {candidates} and tile settings {tile} in its channel")
