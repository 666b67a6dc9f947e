# VIA12 landings that revision B changes

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import check, finish, need  # noqa: E402

LAYER = "M1"
KINDS = ("new on a spare pin", "pin changed net", "other")

before_path, after_path, report_path = sys.argv[1:4]


def placed(inst, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        inst.getTransform().apply(corner)
    return (min(c.x() for c in corners), min(c.y() for c in corners), max(c.x() for c in corners),
            max(c.y() for c in corners))


def sites(net):
    """Return the centres of the net's vias that stand on M1."""
    found = set()
    if net.getWire() is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if via.getBottomLayer().getName() == LAYER:
                found.add(point)
    return found


def pin_at(net, site):
    """Return the instance and pin of the net whose M1 metal holds the site, or None."""
    for iterm in net.getITerms():
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != LAYER:
                    continue
                rect = placed(iterm.getInst(), box)
                if rect[0] <= site[0] <= rect[2] and rect[1] <= site[1] <= rect[3]:
                    return iterm.getInst().getName(), iterm.getMTerm().getName()
    return None


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, need(path))
    print(f"check: read {path}")
    return database.getChip().getBlock()


before = read(before_path)
after = read(after_path)

# Collect the via sites of each signal net in both layouts
vias = {}
for label, block in (("before", before), ("after", after)):
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        vias.setdefault(net.getName(), {})[label] = sites(net)


def net_name(block, pin):
    inst = block.findInst(pin[0])
    iterm = inst.findITerm(pin[1]) if inst is not None else None
    net = iterm.getNet() if iterm is not None else None
    return net.getName() if net is not None else None


def landed_before(pin):
    """Tell whether revision A has an M1 via on the pin, on whatever net."""
    name = net_name(before, pin)
    if name is None:
        return False
    net = before.findNet(name)
    return any(pin_at(net, site) == pin for site in vias[name].get("before", ()))


# Collect every via site of each layout, whatever its net
everywhere = {label: set() for label in ("before", "after")}
for found in vias.values():
    for label, group in found.items():
        everywhere[label] |= group

# Sort each via that is gained or lost by kind
rows = []
items = {kind: 0 for kind in KINDS}
moved = 0
for name in sorted(vias):
    gained = vias[name].get("after", set()) - vias[name].get("before", set())
    lost = vias[name].get("before", set()) - vias[name].get("after", set())
    if not gained and not lost:
        continue
    worst = 0
    if any(site not in everywhere["before"] for site in gained) or any(site not in everywhere["after"] for site in lost):
        moved += 1
    for change, block, group in (("gained", after, gained), ("lost", before, lost)):
        for site in sorted(group):
            pin = pin_at(block.findNet(name), site)
            if pin is None:
                kind = "other"
            elif pin[0].startswith("spare_") and change == "gained" and not landed_before(pin):
                kind = "new on a spare pin"
            elif net_name(before, pin) != net_name(after, pin):
                kind = "pin changed net"
            else:
                kind = "other"
            worst = max(worst, KINDS.index(kind))
            where = "/".join(pin) if pin else "no pin"
            rows.append(f"{name}\t{change}\t{site[0] / 1000:.3f} {site[1] / 1000:.3f}\t{where}\t{kind}")
    items[KINDS[worst]] += 1

with open(report_path, "w") as handle:
    handle.write("net\tvia\tsite\tpin\tkind\n")
    handle.write("\n".join(rows) + "\n")

# Report the nets and the vias of each kind
vias_by_kind = {kind: sum(1 for row in rows if row.endswith(kind)) for kind in KINDS}
print(f"check: {sum(items.values())} nets change their M1 vias, {len(rows)} vias gained or lost, see {report_path}")
print(f"check: {moved} of them have a VIA12 at a site where the other layout has none, "
      f"the others only pass vias between nets at the same sites")
for kind in KINDS:
    print(f"check: {kind}: {items[kind]} nets, {vias_by_kind[kind]} vias")
check(items["other"] == 0, f"{vias_by_kind['other']} vias that are neither new on a spare pin nor on a pin that changed net")
finish("landing checks", "every changed VIA12 is new on a spare pin or on a pin that changed net")
