# Scan flop swap

import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
design.evalTclString("source flow/settings/common.tcl; source flow/settings/place.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


db = tech.getDB()
scan_master = db.findMaster(setting("scan_flop"))
swap_pattern = re.compile(setting("scan_swap_pattern"))
enable_port = block.findBTerm(setting("scan_enable_port"))
scan_enable = enable_port.getNet()
if scan_enable is None:
    scan_enable = odb.dbNet_create(block, enable_port.getName())
    enable_port.connect(scan_enable)

# Swap each plain flop for the scan flop
# Both keep QN = !D in functional mode, so D, CLK and QN carry over unchanged.
# The masters differ in pins, so each flop is rebuilt under its own name.
swapped = {}
for inst in list(block.getInsts()):
    master_name = inst.getMaster().getName()
    if not swap_pattern.match(master_name):
        continue
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and not iterm.getSigType() in ("POWER", "GROUND")}
    odb.dbInst_destroy(inst)
    scan_inst = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        scan_inst.findITerm(pin).connect(net)
    scan_inst.findITerm("SE").connect(scan_enable)
    swapped[master_name] = swapped.get(master_name, 0) + 1
for name, count in sorted(swapped.items()):
    print(f"scan: {count} {name} swapped for {scan_master.getName()}")

# Refuse any flop left without scan
left = sorted({inst.getMaster().getName() for inst in block.getInsts()
               if inst.getMaster().getName().startswith(("DFF", "SDFL"))})
if left:
    sys.exit(f"scan: flops without a scan twin remain: {' '.join(left)}")

design.writeDb(sys.argv[2])
