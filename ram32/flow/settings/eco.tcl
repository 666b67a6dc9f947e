# ECO settings, derivative on 256x32 memories

source base/flow/settings/eco.tcl

# Repair margins (ps)
# Routing the repair's own wires took the west-interface path into u_loader.wr_flags
# from its repaired +3.0 ps to -3.6 ps, so setup is repaired 12 ps inside the period.
set eco_setup_margin 12
