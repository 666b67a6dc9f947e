# Scan netlist from a database

import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Leave out cells without logic
physical = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
            "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
            "ENDCAP_BOTTOMRIGHT"}
masters = {inst.getMaster() for inst in block.getInsts()}
removed = sorted(master.getName() for master in masters if master.getType() in physical)
kept = sorted(master.getName() for master in masters if master.getType() not in physical)
print(f"scan: {len(kept)} cell types kept, {len(removed)} physical-only left out "
      f"({' '.join(removed) if removed else 'none'})")

design.evalTclString(f"write_verilog -remove_cells {{{' '.join(removed)}}} {target}")
print(f"scan: netlist of {block.getName()} written to {target}")
