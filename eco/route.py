# Revision B detailed routing

import bisect
import os
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

GRID = 2000
DIRECTIONS = ("EAST", "WEST", "NORTH", "SOUTH", "UP", "DOWN")

tech = Tech()
design = Design(tech)


def tcl(command):
    """Run Tcl and stop on its error, which the binding only prints."""
    status = design.evalTclString(f"catch {{{command}}} ::eco_result")
    result = design.evalTclString("set ::eco_result")
    if status != "0":
        fail(f"Tcl error: {result}")
    return result


def fail(message):
    sys.exit(f"eco: {message}")


def routing_shapes(block, layer_name):
    """Return every wire shape of the nets on one layer, keyed by rectangle, with its net."""
    shapes = {}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        layer = None
        point = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                point = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                if point is not None and layer.getName() == layer_name and (x, y) != point:
                    half = layer.getWidth() // 2
                    rect = (min(x, point[0]) - half, min(y, point[1]) - half,
                            max(x, point[0]) + half, max(y, point[1]) + half)
                    shapes[rect] = net.getName()
                point = (x, y)
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                        rect = (point[0] + box.xMin(), point[1] + box.yMin(), point[0] + box.xMax(), point[1] + box.yMax())
                        shapes[rect] = net.getName()
                layer = decoder.getLayer()
            elif opcode == odb.dbWireDecoder.RECT and layer.getName() == layer_name:
                # The Python binding cannot read a patch's offsets, so the patch is kept as a
                # zero-size shape at its point, which no metal covers.
                shapes[(point[0], point[1], point[0], point[1], "patch")] = net.getName()
    return shapes


def placed_box(inst, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    transform = inst.getTransform()
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def via_sites(net, layer_name):
    """Return the centres of the net's vias whose bottom layer is the named one."""
    sites = []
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
            if via.getBottomLayer().getName() == layer_name:
                sites.append(point)
    return sites


def landings(block, names, layer_name):
    """Return the via sites that each pin of the named instances has on its own net, with that net, keyed by instance and pin."""
    sites = {}
    found = {}
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getWire() is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getName() not in sites:
                sites[net.getName()] = via_sites(net, layer_name)
            metal = [placed_box(inst, box) for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()
                     if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name]
            points = sorted({site for site in sites[net.getName()]
                             if any(rect[0] <= site[0] <= rect[2] and rect[1] <= site[1] <= rect[3] for rect in metal)})
            if points:
                found[(name, iterm.getMTerm().getName())] = (points, net.getName())
    return found


class Cells:
    """Cell metal on one layer, found by location."""

    def __init__(self, block, layer_name):
        self.layer_name = layer_name
        self.grid = {}
        for inst in block.getInsts():
            box = inst.getBBox()
            for gx in range(box.xMin() // GRID, box.xMax() // GRID + 1):
                for gy in range(box.yMin() // GRID, box.yMax() // GRID + 1):
                    self.grid.setdefault((gx, gy), []).append(inst)

    def near(self, rect):
        found = {}
        for gx in range(rect[0] // GRID, rect[2] // GRID + 1):
            for gy in range(rect[1] // GRID, rect[3] // GRID + 1):
                for inst in self.grid.get((gx, gy), []):
                    box = inst.getBBox()
                    if box.xMin() <= rect[2] and box.xMax() >= rect[0] and box.yMin() <= rect[3] and box.yMax() >= rect[1]:
                        found[inst.getId()] = inst
        return found.values()

    def placed(self, inst, box):
        return placed_box(inst, box)

    def metal(self, rect):
        """Return the cell shapes on the layer near a rectangle, each with its instance terminal or None."""
        shapes = []
        for inst in self.near(rect):
            master = inst.getMaster()
            for iterm in inst.getITerms():
                for mpin in iterm.getMTerm().getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() is not None and box.getTechLayer().getName() == self.layer_name:
                            shapes.append((self.placed(inst, box), iterm))
            for box in master.getObstructions():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == self.layer_name:
                    shapes.append((self.placed(inst, box), None))
        return shapes


def covered(rect, others):
    """Tell whether a rectangle lies wholly inside the union of the others."""
    if len(rect) > 4:
        return False
    xs = sorted({rect[0], rect[2]} | {min(max(o[0], rect[0]), rect[2]) for o in others}
                | {min(max(o[2], rect[0]), rect[2]) for o in others})
    ys = sorted({rect[1], rect[3]} | {min(max(o[1], rect[1]), rect[3]) for o in others}
                | {min(max(o[3], rect[1]), rect[3]) for o in others})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(o[0] <= cx <= o[2] and o[1] <= cy <= o[3] for o in others):
                return False
    return True


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(shapes, reference, cells):
    """Return the shapes that neither the cells nor the reference shapes cover."""
    found = []
    for rect, net in shapes.items():
        if rect in reference:
            continue
        others = [shape for shape, _ in cells.metal(rect)] + [other for other in reference if overlaps(other, rect)]
        if not covered(rect, others):
            found.append((rect, net))
    return found


def compare(before, after, cells):
    """Split the differences into new shapes outside the old metal and old shapes that the new metal lacks."""
    return uncovered(after, before, cells), uncovered(before, after, cells)


def placed_point(inst, point):
    """Place an access point, which the router keeps relative to the instance's lower-left corner."""
    location = inst.getLocation()
    return (location[0] + point[0], location[1] + point[1])


class Access:
    """Access points of the instances on the nets to route, held to sites whose VIA12 pad stays on the pin."""

    def __init__(self, block, cells):
        self.block = block
        self.cells = cells
        self.layer = block.getTech().findLayer("M1")
        self.via = block.getTech().findVia("VIA12")
        self.pad = next(box for box in self.via.getBoxes() if box.getTechLayer().getName() == "M1")
        self.tracks = sorted(set(block.findTrackGrid(block.getTech().findLayer("M2")).getGridY()))
        self.vias = {}
        for via in block.getTech().getVias():
            self.vias.setdefault(via.getBottomLayer().getName(), via)
        self.vias[self.layer.getName()] = self.via
        grid = block.getGCellGrid()
        self.columns = sorted(grid.getGridX())
        self.rows = sorted(grid.getGridY())

    def shapes(self, inst, mpin):
        return [self.cells.placed(inst, box) for box in mpin.getGeometry()
                if box.getTechLayer() is not None and box.getTechLayer().getName() == self.layer.getName()]

    def fits(self, metal, site):
        x, y = site
        return covered((x + self.pad.xMin(), y + self.pad.yMin(), x + self.pad.xMax(), y + self.pad.yMax()), metal)

    def sites(self, metal):
        """Return the M2 track crossings of the pin's vertical bars at which the whole pad lies on the pin."""
        found = set()
        for bar in metal:
            if bar[2] - bar[0] >= self.pad.xMax() - self.pad.xMin():
                x = (bar[0] + bar[2]) // 2
                found |= {(x, y) for y in self.tracks if bar[1] <= y <= bar[3] and self.fits(metal, (x, y))}
        return found

    def gcell(self, point):
        return bisect.bisect_right(self.columns, point[0]) - 1, bisect.bisect_right(self.rows, point[1]) - 1

    def guide(self, net, site):
        """Add M1 and M2 guides over the GCell of a site next to the net's guides, and tell whether it did."""
        column, row = self.gcell(site)
        if not (0 <= column < len(self.columns) - 1 and 0 <= row < len(self.rows) - 1):
            return False
        box = (self.columns[column], self.rows[row], self.columns[column + 1], self.rows[row + 1])
        guides = [guide.getBox() for guide in net.getGuides()]
        if not any(other.xMin() <= box[2] and other.xMax() >= box[0] and other.yMin() <= box[3] and other.yMax() >= box[1]
                   for other in guides):
            return False
        tech = self.block.getTech()
        first, second = self.layer, tech.findLayer("M2")
        odb.dbGuide_create(net, first, second, odb.Rect(*box), False)
        odb.dbGuide_create(net, second, first, odb.Rect(*box), False)
        return True

    def classes(self, insts, path):
        """Return the points of each access class of the instances, keyed by master, index, pin name and order."""
        # Clear the classes in a scratch copy and see which points go
        # The binding cannot list the points of one class. One class of a master is cleared
        # at a time, so that each point lost belongs to a known class, and the highest index
        # goes first, so that no clearing can renumber a class still to be cleared.
        wanted = {}
        for inst in insts:
            wanted.setdefault(inst.getMaster().getName(), set()).add(inst.getPinAccessIdx())
        by_id = {}
        for access in self.block.getAccessPoints():
            by_id[access.getId()] = access
        scratch = odb.dbDatabase.create()
        odb.read_db(scratch, path)
        left = {access.getId() for access in scratch.getChip().getBlock().getAccessPoints()}
        points = {}
        while any(wanted.values()):
            cleared = {}
            for master, indices in wanted.items():
                if indices:
                    index = max(indices)
                    indices.remove(index)
                    cleared[master] = index
                    for mterm in scratch.findMaster(master).getMTerms():
                        for mpin in mterm.getMPins():
                            mpin.clearPinAccess(index)
            now = {access.getId() for access in scratch.getChip().getBlock().getAccessPoints()}
            for point in left - now:
                access = by_id[point]
                mpin = access.getMPin()
                if mpin is None:
                    continue
                master = mpin.getMTerm().getMaster().getName()
                order = next(order for order, pin in enumerate(mpin.getMTerm().getMPins()) if pin.getId() == mpin.getId())
                points.setdefault((master, cleared[master], mpin.getMTerm().getName(), order), []).append(access)
            left = now
        odb.dbDatabase.destroy(scratch)
        return points

    def copy(self, inst, mpin, index, site, layer, source=None):
        location = inst.getLocation()
        access = odb.dbAccessPoint.create(self.block, mpin, index)
        access.setPoint(odb.Point(site[0] - location[0], site[1] - location[1]))
        access.setLayer(layer)
        if source is None:
            access.setAccess(True, "UP")
        else:
            for direction in DIRECTIONS:
                if source.hasAccess(direction):
                    access.setAccess(True, direction)
            access.setLowType(source.getLowType())
            access.setHighType(source.getHighType())
        access.addTechVia(1, self.vias[layer.getName()])
        return access

    def hold(self, nets, path, landed, neighbours):
        """Give each instance on the nets to route, and each neighbour, access of its own."""
        insts = {iterm.getInst().getName(): iterm.getInst() for net in nets for iterm in net.getITerms()}
        insts.update(neighbours)
        old = self.classes(insts.values(), path)

        # Take indices above those in use
        # Access points belong to every instance of the same master, orientation and track
        # offset, so each of these instances gets an index of its own and the others keep
        # theirs.
        top = {}
        for inst in self.block.getInsts():
            name = inst.getMaster().getName()
            top[name] = max(top.get(name, 0), inst.getPinAccessIdx())
        for master, index, _, _ in old:
            top[master] = max(top[master], index)

        # Copy the points of each pin, M1 ones only where the pad stays on the pin
        # Pins with M2 metal are reached on M2 and keep all their points. On M1 the sites
        # inside the pin are added. The router seems to take a pin's points from inside its
        # routing window only, and a pin arm left without points stopped it (DRT-1231), so an
        # old M1 point stays in each GCell that the sites miss. On a net routed here the
        # router would land on that point and put half a pad beside the pin, so the net's
        # guides reach the GCell of the nearest site instead. The old preferred point stays
        # preferred if it is kept, otherwise the nearest site takes its place.
        routed = {net.getName() for net in nets}
        count = 0
        spare = []
        widened = []
        held = 0
        moved = 0
        for name in sorted(insts):
            inst = insts[name]
            master = inst.getMaster().getName()
            top[master] += 1
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                term = iterm.getMTerm().getName()
                preferred = {access.getMPin().getId(): access for access in iterm.getPrefAccessPoints()}

                # Land a rerouted pin where revision A's via stood
                # A pin that keeps its net and had a VIA12 in revision A gets that site as its only
                # access point, so that its via stays in place. A pin that changes net, such as a
                # spare input that leaves its tie net, gets its old site first and the other sites
                # after it, because the old site can stand too close to a via that stays on the old net.
                net = iterm.getNet()
                landing, old_net = landed.get((name, term), (None, None)) if net is not None else (None, None)
                if landing and old_net == net.getName():
                    for mpin in iterm.getMTerm().getMPins():
                        metal = self.shapes(inst, mpin)
                        inside = [site for site in landing
                                  if any(rect[0] <= site[0] <= rect[2] and rect[1] <= site[1] <= rect[3] for rect in metal)]
                        created = [self.copy(inst, mpin, top[master], site, self.layer) for site in inside]
                        if created:
                            iterm.setAccessPoint(mpin, created[0])
                            count += len(created)
                    held += 1
                    continue

                for order, mpin in enumerate(iterm.getMTerm().getMPins()):
                    points = old.get((master, inst.getPinAccessIdx(), term, order), [])
                    layers = {box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer() is not None}
                    metal = self.shapes(inst, mpin)
                    sites = self.sites(metal) if layers == {self.layer.getName()} else set()
                    kept = {}
                    beside = []
                    for access in points:
                        site = placed_point(inst, access.getPoint())
                        layer = access.getLayer().getName()
                        if layer == self.layer.getName() and not any(rect[0] <= site[0] <= rect[2] and rect[1] <= site[1] <= rect[3]
                                                                    for rect in metal):
                            fail(f"an access point of {name}/{term} at {site} lies off the pin")
                        if not sites or layer != self.layer.getName() or self.fits(metal, site):
                            kept[(site, layer)] = access
                        else:
                            beside.append((site, layer, access))
                    for site in sites:
                        kept.setdefault((site, self.layer.getName()), None)
                    reached = {self.gcell(site) for site, _ in kept}
                    for site, layer, access in beside:
                        if self.gcell(site) in reached:
                            continue
                        if iterm.getNet() is not None and iterm.getNet().getName() in routed:
                            nearest = min(sites, key=lambda other: (abs(other[0] - site[0]) + abs(other[1] - site[1]), other))
                            if self.guide(iterm.getNet(), nearest):
                                widened.append(f"{name}/{term} at {nearest[0] / 1000:.3f} {nearest[1] / 1000:.3f}")
                                continue
                            spare.append(f"{name}/{term} at {site[0] / 1000:.3f} {site[1] / 1000:.3f}")
                        kept[(site, layer)] = access
                    if not kept:
                        continue
                    source = preferred.get(mpin.getId())
                    first = placed_point(inst, source.getPoint()) if source is not None else min(site for site, _ in kept)
                    if landing:
                        inside = [site for site in landing if any(rect[0] <= site[0] <= rect[2] and rect[1] <= site[1] <= rect[3]
                                                                 for rect in metal)]
                        if inside:
                            first = inside[0]
                            kept.setdefault((first, self.layer.getName()), None)
                            moved += 1
                    ordered = sorted(kept, key=lambda key: (abs(key[0][0] - first[0]) + abs(key[0][1] - first[1]), key))
                    tech = self.block.getTech()
                    created = [self.copy(inst, mpin, top[master], site, tech.findLayer(layer), kept[(site, layer)])
                               for site, layer in ordered]
                    iterm.setAccessPoint(mpin, created[0])
                    count += len(created)
            inst.setPinAccessIdx(top[master])
        for point in widened:
            print(f"eco: guide widened to the site on {point}")
        for point in spare:
            print(f"eco: old access point kept on {point}")
        return len(insts), count, len(spare), held, moved


def neighbours(block, nets, cells, margin):
    """Return the instances within a margin of the global route guides of the nets."""
    found = {}
    for net in nets:
        for guide in net.getGuides():
            box = guide.getBox()
            rect = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            for inst in cells.near(rect):
                found[inst.getName()] = inst
    return {name: inst for name, inst in found.items() if not inst.getMaster().isFiller() and inst.getMaster().getType() == "CORE"}


def microns(rect):
    return f"({rect[0] / 1000:.3f}, {rect[1] / 1000:.3f}) to ({rect[2] / 1000:.3f}, {rect[3] / 1000:.3f})"


def main():
    reports = os.path.join(os.environ["FLOW"], "eco")

    settings = """
source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
source flow/settings/eco.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
"""

    # Compute the access points in a session of their own
    # The router keeps its own copy of the design after pin_access, so an edit of the access
    # points in the same session would not reach detailed_route.
    access_db = f"{reports}/2_access.odb"
    if not os.path.exists(access_db) or os.path.getmtime(access_db) < os.path.getmtime(f"{reports}/2_shift.odb"):
        print("eco: computing pin access")
        script = settings + f"""
read_db {reports}/2_shift.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
pin_access -via_in_pin_bottom_layer $via_in_pin_layer -via_in_pin_top_layer $via_in_pin_layer
write_db {access_db}.partial
"""
        with open(f"{reports}/access.log", "w") as log:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", os.environ["THREADS"], "-exit"],
                                    input=script + "exit\n", text=True, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(f"{access_db}.partial"):
            fail(f"pin access failed, see {reports}/access.log")
        os.replace(f"{access_db}.partial", access_db)

    # Set the thread count, which a Python session leaves at one
    tcl(f"set_thread_count {os.environ['THREADS']}")

    tcl(settings + f"""
read_db {access_db}
set_routing_layers -signal $signal_layers -clock $clock_layers
""")
    block = tech.getDB().getChip().getBlock()
    pin_layer = tcl("set via_in_pin_layer")

    # Find the cells beside the new routes
    # The router also rips up and reroutes untouched nets beside its new wires, and it lands
    # them again on any access point of their pins. Cells within two microns of the guides of
    # the nets to route get revision A's via sites as the only access points of their pins too.
    started = time.time()
    nets = [net for net in block.getNets() if net.getWire() is None and net.getSigType() not in ("POWER", "GROUND")
            and net.getITerms()]
    cells = Cells(block, pin_layer)
    beside = neighbours(block, nets, cells, 2000)

    # Read revision A's M1 wiring and its via sites on the pins of those cells
    source = odb.dbDatabase.create()
    odb.read_db(source, os.environ["REVA_DB"])
    before = routing_shapes(source.getChip().getBlock(), pin_layer)
    names = {iterm.getInst().getName() for net in nets for iterm in net.getITerms()} | set(beside)
    landed = landings(source.getChip().getBlock(), names, pin_layer)
    odb.dbDatabase.destroy(source)
    print(f"eco: revision A has {len(before)} {pin_layer} wiring shapes, {len(beside)} cells lie beside the new routes "
          f"({time.time() - started:.0f} s)")

    # Hold the touched pins' vias to pads inside the pins
    # The router's via-in-pin rule holds only the via's centre inside the pin, so a VIA12 on a
    # pin's end or on an 18 nm bar puts half of its M1 pad beside the pin.
    started = time.time()
    insts, points, spare, held, moved = Access(block, cells).hold(nets, access_db, landed, beside)
    print(f"eco: {len(nets)} nets to route, {insts} instances given {points} access points of their own, "
          f"{held} pins held to revision A's via sites, {moved} pins that change net offered theirs first, "
          f"{spare} old M1 points kept beside their pins ({time.time() - started:.0f} s)")

    # Route the nets without wires on the access points left
    tcl(f"""
detailed_route -no_pin_access -output_drc {reports}/drc.rpt -output_maze {reports}/maze.log \\
    -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1 \\
    -via_in_pin_bottom_layer $via_in_pin_layer -via_in_pin_top_layer $via_in_pin_layer
""")

    # Compare M1 with revision A
    after = routing_shapes(block, pin_layer)
    outside, lost = compare(before, after, cells)
    print(f"eco: {len(outside)} {pin_layer} shapes outside revision A's {pin_layer}, {len(lost)} of its shapes gone")
    for rect, name in outside:
        print(f"eco:   outside {name} {microns(rect)}")

    # Put back revision A's M1 pads that the reroute took away
    # Each pad goes on the net that now owns the pin under it, so that it is no floating stub. It
    # is drawn as a short M1 wire of the pad's width, whose end extensions give the pad's height.
    encoder = odb.dbWireEncoder()
    layer = block.getTech().findLayer(pin_layer)
    for rect, name in lost:
        owners = {iterm.getNet().getName(): iterm for shape, iterm in cells.metal(rect)
                  if iterm is not None and iterm.getNet() is not None and overlaps(shape, rect)
                  and iterm.getNet().getSigType() not in ("POWER", "GROUND")}
        if len(owners) != 1:
            fail(f"revision A's pad of {name} at {microns(rect)} lies on {len(owners)} signal pins")
        if rect[2] - rect[0] != layer.getWidth():
            fail(f"revision A's shape of {name} at {microns(rect)} is no via pad")
        net = block.findNet(next(iter(owners)))
        wire = net.getWire() or odb.dbWire_create(net)
        x, y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
        extension = (rect[2] - rect[0]) // 2
        encoder.append(wire)
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x, rect[1] + extension)
        encoder.addPoint(x, rect[3] - extension)
        encoder.end()
        print(f"eco: restored {name}'s pad at {microns(rect)} on {net.getName()}")

    # Compare M1 with revision A again
    after = routing_shapes(block, pin_layer)
    outside, lost = compare(before, after, cells)
    print(f"eco: {len(outside)} {pin_layer} shapes outside revision A's {pin_layer}, {len(lost)} of its shapes gone")

    # Count what is left
    antennas = int(tcl(f"check_antennas -report_file {reports}/antenna.rpt"))
    markers = 0
    if os.path.exists(f"{reports}/drc.rpt"):
        with open(f"{reports}/drc.rpt") as handle:
            markers = sum(1 for line in handle if line.strip().startswith("violation type:"))
    routed = tcl("design_is_routed -verbose") == "1"
    print(f"eco: {markers} DRC markers and {antennas} antenna violations after detailed routing")
    tcl(f"write_db {reports}/3_route.odb")

    # Extract the routed database for the timing checks
    # Extraction rewrites the wires in memory, so it follows the write.
    tcl(f"""
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef {reports}/3_route.spef
""")

    if markers or antennas:
        fail(f"{markers} DRC markers and {antennas} antenna violations remain, see {reports}")
    if not routed:
        fail("some nets are not routed")
    if outside or lost:
        fail(f"{pin_layer} differs from revision A in {len(outside) + len(lost)} shapes")


if __name__ == "__main__":
    main()
