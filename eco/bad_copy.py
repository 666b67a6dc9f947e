# Damaged copies of a revision B database for the check tests

import os
import sys

import odb
from openroad import Design, Tech

fault, source, target = sys.argv[1:4]
if os.path.abspath(target).startswith(os.path.abspath("build/flow")):
    sys.exit("bad: never write into build/flow")
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Move one logic cell by one site
if fault == "move":
    inst = next(inst for inst in block.getInsts() if inst.getName().startswith("u_slot_assigner."))
    x, y = inst.getLocation()
    inst.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
    print(f"bad: moved {inst.getName()} by one site")

# Wire unused spare inverters into a chain
elif fault == "gates":
    count = int(sys.argv[4])
    chain = [inst for inst in block.getInsts()
             if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("INVx1")
             and inst.findITerm("Y").getNet() is None][:count]
    net = chain[0].findITerm("A").getNet()
    for index, inst in enumerate(chain):
        inst.setDoNotTouch(False)
        output = odb.dbNet_create(block, f"bad_chain_{index}")
        inst.findITerm("A").disconnect()
        inst.findITerm("A").connect(net)
        inst.findITerm("Y").connect(output)
        net = output
    print(f"bad: wired {len(chain)} spare inverters into a chain")

# Cut one scan chain by tying a scan input low
elif fault == "scan":
    flop = next(inst for inst in block.getInsts()
                if inst.getName().startswith("u_slot_assigner.") and inst.findITerm("SI") is not None)
    tie = next(inst for inst in block.getInsts() if inst.getName().endswith("_tie"))
    low = next(iterm.getNet() for iterm in tie.getITerms() if iterm.isOutputSignal())
    flop.findITerm("SI").disconnect()
    flop.findITerm("SI").connect(low)
    print(f"bad: tied {flop.getName()}/SI low")

else:
    sys.exit(f"bad: unknown fault {fault}")

# Write the DEF as well for the stream of a moved cell
design.writeDb(target)
if fault == "move":
    design.evalTclString(f"write_def {os.path.splitext(target)[0]}.def")
print(f"bad: wrote {target}")
