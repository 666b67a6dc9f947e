# ECO settings, 1.25 GHz speed grade

source base/flow/settings/eco.tcl

# Repair margins (ps)
# Routing the repair's own wires took the routed repair's +3.6 ps at SS to -6.6 ps on
# the first-entry RTL, on the reset synchronizer's fanout and the west interface, so
# setup is repaired 12 ps inside the period.
set eco_setup_margin 12
