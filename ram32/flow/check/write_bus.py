# Write bus routing by region and layer

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    sys.exit("bus: no macros in the database")
band_low = max(box.yMax() for box in macros if box.yMin() == core.yMin())
band_high = min(box.yMin() for box in macros if box.yMax() == core.yMax())


# Trace the bus back from every macro data and address pin through buffers
def driver_net(net, seen):
    seen.add(net.getName())
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is None:
        return
    cell = driver.getInst().getMaster().getName()
    if cell.startswith(("BUF", "HB", "INV")):
        for iterm in driver.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getName() not in seen:
                driver_net(iterm.getNet(), seen)


nets = set()
pins = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if name.startswith(("wd_in", "addr_in")) and iterm.getNet() is not None:
            pins += 1
            driver_net(iterm.getNet(), nets)
print(f"bus: {len(nets)} nets behind {pins} macro data and address pins")


# Sum the global route guides by region and layer
def region(box):
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    if band_low <= y < band_high:
        return "band"
    row = "north row" if y >= band_high else "south row"
    over = any(m.xMin() <= x < m.xMax() and m.yMin() <= y < m.yMax() for m in macros)
    return f"{row}, over macros" if over else f"{row}, between macros"


lengths = {}
guided = 0
for name in nets:
    guides = list(block.findNet(name).getGuides())
    guided += bool(guides)
    for guide in guides:
        box = guide.getBox()
        length = max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / dbu
        key = (region(box), guide.getLayer().getName())
        lengths[key] = lengths.get(key, 0.0) + length
if guided < len(nets):
    sys.exit(f"bus: {len(nets) - guided} of {len(nets)} nets have no global route guides")
total = sum(lengths.values())
for place in ("band", "north row, over macros", "north row, between macros", "south row, over macros",
              "south row, between macros"):
    layers = {layer: value for (where, layer), value in lengths.items() if where == place}
    share = 100 * sum(layers.values()) / total if total else 0.0
    detail = ", ".join(f"{layer} {value:.0f}" for layer, value in sorted(layers.items()))
    print(f"bus: {place}: {share:.1f}% of {total:.0f} um of guides ({detail})")
