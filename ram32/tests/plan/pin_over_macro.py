# Pin over a macro, a bad input for the plan check

import sys

import odb
from openroad import Design, Tech

# Move scan_in[2] back to revision A's offset, over copy 2's low half
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
pin = block.findBTerm("scan_in[2]").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
shift = round(64.284 * dbu) - (box.xMin() + box.xMax()) // 2
corners = (box.xMin() + shift, box.yMin(), box.xMax() + shift, box.yMax())
odb.dbBox.destroy(box)
odb.dbBox.create(pin, layer, *corners)
print(f"probe: scan_in[2] moved to x 64.284 um in {sys.argv[2]}")
design.writeDb(sys.argv[2])
