# Pin placement

import re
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
die_x0, die_y0, die_x1, die_y1 = (v / dbu for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
core = block.getCoreArea()
core_y0, core_y1 = core.yMin() / dbu, core.yMax() / dbu
macro_height = float(design.evalTclString(
    f"expr {{[[[ord::get_db] findMaster {setting('macro_master')}] getHeight] / {dbu}.0}}"))
band_center = (core_y0 + macro_height + core_y1 - macro_height) / 2


def bit_order(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ports(prefixes):
    names = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        base = bit_order(name)[0]
        if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix))
               for prefix in prefixes):
            names.append(name)
    return names


def track(layer_name, horizontal):
    grid = block.findTrackGrid(tech.getDB().getTech().findLayer(layer_name))
    if horizontal:
        origin, count, step = grid.getGridPatternY(0)
    else:
        origin, count, step = grid.getGridPatternX(0)
    return origin / dbu, step / dbu


def place(name, layer, x, y):
    design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")


def spread(names, layer, horizontal, center, pitch_tracks, edge):
    origin, step = track(layer, horizontal)
    pitch = step * pitch_tracks
    start = center - pitch * (len(names) - 1) / 2
    first = origin + step * round((start - origin) / step)
    for index, name in enumerate(names):
        position = first + index * pitch
        if horizontal:
            place(name, layer, edge, position)
        else:
            place(name, layer, position, edge)
    return first, first + pitch * (len(names) - 1)


# Place west and east pins on the band in bit order
# Bus bits run from south to north, and single pins follow their bus.
side_layer = setting("side_pin_layer")
side_tracks = int(setting("side_pin_pitch_tracks"))
for side, edge in (("west_", die_x0), ("east_", die_x1)):
    names = sorted(ports([side]), key=lambda n: (bit_order(n)[1] < 0, bit_order(n)))
    low, high = spread(names, side_layer, True, band_center, side_tracks, edge)
    print(f"pins: {len(names)} {side}* pins on {side_layer} from y {low:.3f} to {high:.3f} um")

# Place clock, reset and scan inputs at the middle of the north edge
top_layer = setting("top_pin_layer")
top_tracks = int(setting("top_pin_pitch_tracks"))
north = []
for prefix in setting("north_pins").split():
    north += sorted(ports([prefix]), key=bit_order)
low, high = spread(north, top_layer, False, (die_x0 + die_x1) / 2, top_tracks, die_y1)
print(f"pins: {len(north)} north pins on {top_layer} from x {low:.3f} to {high:.3f} um")

# Place each scan output under its chain's strip of the south edge
chains = int(setting("scan_chains"))
south = []
for prefix in setting("south_pins").split():
    south += sorted(ports([prefix]), key=bit_order)
if len(south) != chains:
    sys.exit(f"pins: expected {chains} scan outputs, found {len(south)}")
origin, step = track(top_layer, False)
strip = (core.xMax() - core.xMin()) / dbu / chains
for index, name in enumerate(south):
    x = core.xMin() / dbu + strip * (index + 0.5)
    place(name, top_layer, origin + step * round((x - origin) / step), die_y0)
print(f"pins: {len(south)} south pins on {top_layer}, one a {strip:.1f} um strip")

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    sys.exit(f"pins: left unplaced: {' '.join(unplaced)}")

design.writeDb(sys.argv[2])
