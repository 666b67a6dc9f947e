# Placed design against the floorplan and scan plan, derivative on 256x32 memories
#
# Revision A's check with its macro and region sections in the derivative's
# terms: both halves of every copy face one channel, neighbouring copies stand
# back to back, every macro takes two M5 strap pairs, and each reader lies in
# its channel or at the channel's mouth.

import sys

with open("base/flow/check/plan_check.py") as handle:
    script = handle.read()
macro_start = script.index("# Macros: orientation, edges and slots")
macro_end = script.index("# Keep-outs around the macros")
region_start = script.index("# Density by region")
region_end = script.index("# Pin sides and order")

macro_section = '''# Macros: orientation, edges and columns
slots = setting("macro_slots").split()
slot_of = {int(copy): (int(column), row) for column, row, copy in zip(slots[0::3], slots[1::3], slots[2::3])}
halves = setting("macro_halves").split()
half_orient = dict(zip(halves[0::2], halves[1::2]))
pattern = setting("macro_copy_pattern")
check(len(macros) == len(half_orient) * len(slot_of),
      f"{len(macros)} macros for {len(slot_of)} copies of {len(half_orient)} halves")
copy_boxes = {}
for inst in macros:
    name = inst.getName()
    match = re.search(r"(\\d+)\\D*" + re.escape(pattern) + r"\\W+(\\w+)$", name)
    if not match or int(match.group(1)) not in slot_of or match.group(2) not in half_orient:
        check(False, f"macro {name} has a planned slot")
        continue
    copy, half = int(match.group(1)), match.group(2)
    column, row = slot_of[copy]
    planned_orient = half_orient[half]
    flipped = {"R0": "MX", "MY": "R180"}[planned_orient]
    check(inst.getOrient() in (planned_orient, flipped),
          f"copy {copy} {half} is {inst.getOrient()}, planned {planned_orient} or {flipped}")
    box = inst.getBBox()
    flush = box.yMax() == core.yMax() if row == "N" else box.yMin() == core.yMin()
    check(flush, f"copy {copy} {half} is flush with the {'north' if row == 'N' else 'south'} core edge")
    copy_boxes.setdefault(copy, {})[half] = box

# Both halves of a copy face one channel
low_name, high_name = halves[0::2]
channel_boxes = {}
for copy, boxes in sorted(copy_boxes.items()):
    if set(boxes) != {low_name, high_name}:
        continue
    low, high = boxes[low_name], boxes[high_name]
    width = micron(high.xMin() - low.xMax())
    check(low.yMin() == high.yMin() and width > 0,
          f"copy {copy} halves face a channel of {width:.3f} um in one row")
    channel_boxes[copy] = (low.xMax(), low.yMin(), high.xMin(), low.yMax())

# Neighbouring copies stand back to back
for row in ("N", "S"):
    copies = sorted((slot_of[copy][0], copy) for copy in channel_boxes if slot_of[copy][1] == row)
    for (_, west), (_, east) in zip(copies, copies[1:]):
        gap = micron(copy_boxes[east][low_name].xMin() - copy_boxes[west][high_name].xMax())
        check(gap == 0, f"copies {west} and {east} back to back ({gap:.3f} um apart)")

# Strap every macro's M4 rails with two M5 pairs
strap_counts = []
for net_name in (setting("power_net"), setting("ground_net")):
    straps = [box for swire in block.findNet(net_name).getSWires() for box in swire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == "M5"]
    for inst in macros:
        keep = inst.getBBox()
        strap_counts.append(sum(1 for box in straps if box.xMin() >= keep.xMin() and box.xMax() <= keep.xMax()
                                and box.yMin() < keep.yMax() and box.yMax() > keep.yMin()))
check(strap_counts and min(strap_counts) >= 2,
      f"every macro under at least two M5 straps of each rail ({min(strap_counts, default=0)} to "
      f"{max(strap_counts, default=0)})")

'''

region_section = '''# Density by region
# Each channel holds its reader, and what its rows can't hold lies at its mouth,
# the part of the band in front of the channel, by plan.
mouth_depth = float(setting("channel_mouth_depth"))
band_low = max(box.yMax() for box in (inst.getBBox() for inst in macros) if box.yMin() == core.yMin())
band_high = min(box.yMin() for box in (inst.getBBox() for inst in macros) if box.yMax() == core.yMax())
mouths = {}
for copy, (x0, y0, x1, y1) in channel_boxes.items():
    if slot_of[copy][1] == "N":
        mouths[copy] = (x0, y0 - round(mouth_depth * dbu), x1, y0)
    else:
        mouths[copy] = (x0, y1, x1, y1 + round(mouth_depth * dbu))
regions = {f"channel {copy}": box for copy, box in sorted(channel_boxes.items())}
regions["band"] = (core.xMin(), band_low, core.xMax(), band_high)
first = min(box.xMin() for box in (inst.getBBox() for inst in macros))
last = max(box.xMax() for box in (inst.getBBox() for inst in macros) if box.yMax() == core.yMax())
regions["west"] = (core.xMin(), core.yMin(), first, core.yMax())
regions["east"] = (last, band_high, core.xMax(), core.yMax())
region_area = {name: 0.0 for name in regions}
reader_area = {copy: [0.0, 0.0] for copy in channel_boxes}
reader_pattern = setting("reader_pattern")


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


for inst in cells:
    if not inst.isPlaced() or inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    size = micron(box.xMax() - box.xMin()) * micron(box.yMax() - box.yMin())
    for name, region in regions.items():
        if inside(x, y, region):
            region_area[name] += size
            break
    match = re.search(r"gen_copy\\W+(\\d+)\\W+" + re.escape(reader_pattern), inst.getName())
    if match and int(match.group(1)) in reader_area:
        copy = int(match.group(1))
        reader_area[copy][0] += size
        if inside(x, y, channel_boxes[copy]) or inside(x, y, mouths[copy]):
            reader_area[copy][1] += size
average = cell_area / (core_area - macro_area)
print(f"check: block standard cell density {100 * average:.1f}%")
for name, (x0, y0, x1, y1) in regions.items():
    size = micron(x1 - x0) * micron(y1 - y0)
    density = region_area[name] / size if size > 0 else 0.0
    print(f"check: region {name:10s} {micron(x1 - x0):6.1f} x {micron(y1 - y0):5.1f} um, "
          f"density {100 * density:5.1f}%")
reader_share = float(setting("channel_reader_share"))
for copy, (total, held) in sorted(reader_area.items()):
    share = held / total if total else 0.0
    check(share >= reader_share,
          f"reader {copy}: {100 * share:.1f}% of its {total:.0f} um2 of named cells in its channel "
          f"or within {mouth_depth:.0f} um of its mouth (at least {100 * reader_share:.0f}%)")

'''

script = (script[:macro_start] + macro_section + script[macro_end:region_start] + region_section
          + script[region_end:])
sys.argv[0] = "flow/check/plan_check.py"
exec(compile(script, "flow/check/plan_check.py", "exec"))
