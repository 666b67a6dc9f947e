# Pin placement

import csv
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
design.evalTclString("source flow/settings/common.tcl; source flow/settings/floorplan.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
edges = ("west", "east", "north", "south")
edge_position = {"west": die.xMin(), "east": die.xMax(), "north": die.yMax(), "south": die.yMin()}

# Read the pin order
order_file = setting("pin_order_file")
with open(order_file, newline="") as handle:
    rows = list(csv.DictReader(handle))
print(f"pins: {len(rows)} entries in {order_file}")
problems = []
for line, row in enumerate(rows, start=2):
    if set(row) != {"edge", "order", "pin", "layer", "offset_um"} or None in row.values():
        sys.exit(f"pins: {order_file} line {line} does not have the five columns")
    if row["edge"] not in edges:
        problems.append(f"line {line}: unknown edge {row['edge']}")
    row["line"] = line
    row["position"] = round(float(row["offset_um"]) * dbu)

# Match the entries to the ports
ports = {bterm.getName(): bterm for bterm in block.getBTerms()
         if bterm.getSigType() not in ("POWER", "GROUND")}
listed = [row["pin"] for row in rows]
for name in sorted(set(listed)):
    if listed.count(name) > 1:
        problems.append(f"{name} is listed {listed.count(name)} times")
    if name not in ports:
        problems.append(f"{name} names no port")
for name in sorted(set(ports) - set(listed)):
    problems.append(f"port {name} is missing from the file")

# Check tracks, order and extent along each edge
# A vertical edge takes its pins on the horizontal tracks of the layer, so the
# offset is a y for west and east and an x for north and south.
for edge in edges:
    on_edge = [row for row in rows if row["edge"] == edge]
    if [int(row["order"]) for row in on_edge] != list(range(len(on_edge))):
        problems.append(f"{edge} edge: orders are not 0 to {len(on_edge) - 1} in file order")
    positions = [row["position"] for row in on_edge]
    if positions != sorted(positions):
        problems.append(f"{edge} edge: offsets do not rise with the order")
    low, high = (die.yMin(), die.yMax()) if edge in ("west", "east") else (die.xMin(), die.xMax())
    used = {}
    for row in on_edge:
        layer = tech.getDB().getTech().findLayer(row["layer"])
        grid = block.findTrackGrid(layer) if layer is not None else None
        if grid is None:
            problems.append(f"{row['pin']}: layer {row['layer']} has no tracks")
            continue
        if edge in ("west", "east"):
            origin, count, step = grid.getGridPatternY(0)
        else:
            origin, count, step = grid.getGridPatternX(0)
        position = row["position"]
        if (position - origin) % step or not low < position < high:
            problems.append(f"{row['pin']}: offset {row['offset_um']} um is not a {row['layer']} "
                            f"track on the {edge} edge")
        track = (row["layer"], position)
        if track in used:
            problems.append(f"{row['pin']} and {used[track]} share a {row['layer']} track at "
                            f"{row['offset_um']} um")
        used[track] = row["pin"]
if problems:
    for problem in problems:
        print(f"pins: ERROR {problem}")
    sys.exit(f"pins: {len(problems)} problems in {order_file}")

# Place every pin at its offset
for row in rows:
    if row["edge"] in ("west", "east"):
        x, y = edge_position[row["edge"]], row["position"]
    else:
        x, y = row["position"], edge_position[row["edge"]]
    design.evalTclString(f"place_pin -pin_name {{{row['pin']}}} -layer {row['layer']} "
                         f"-location {{{x / dbu:.3f} {y / dbu:.3f}}} -force_to_die_boundary")

# Confirm each pin landed where the file puts it
moved = []
for row in rows:
    pins = ports[row["pin"]].getBPins()
    box = pins[0].getBBox() if pins else None
    if box is None:
        moved.append(f"{row['pin']} unplaced")
        continue
    if row["edge"] in ("west", "east"):
        centre, outer = (box.yMin() + box.yMax()) // 2, box.xMin() if row["edge"] == "west" else box.xMax()
    else:
        centre, outer = (box.xMin() + box.xMax()) // 2, box.yMin() if row["edge"] == "south" else box.yMax()
    if centre != row["position"] or outer != edge_position[row["edge"]]:
        moved.append(f"{row['pin']} at {centre / dbu:.3f} um")
if moved:
    sys.exit(f"pins: not placed as listed: {' '.join(moved[:10])}")
for edge in edges:
    on_edge = [row for row in rows if row["edge"] == edge]
    if not on_edge:
        continue
    print(f"pins: {len(on_edge)} {edge} pins on {' '.join(sorted({row['layer'] for row in on_edge}))} "
          f"from {on_edge[0]['offset_um']} to {on_edge[-1]['offset_um']} um")

design.writeDb(sys.argv[2])
