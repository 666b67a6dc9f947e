# ECO settings of the low-power derivative

source base/flow/settings/eco.tcl

# Repair margins (ps)
# Routing the repair's own wires took the routed repair's +3.4 ps at SS to -0.4 ps on
# the first-entry RTL, so setup is repaired 12 ps inside the period.
set eco_setup_margin 12
