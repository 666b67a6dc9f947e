# Timing ECO settings

# Stage folder
# A trial on a copy of the routed database sets FLOW to a folder of its own.
set flow_dir build/flow
if {[info exists ::env(FLOW)]} { set flow_dir $::env(FLOW) }

# Databases before and after the repair in each mode
set mode_inputs [list func $flow_dir/route/ocg.odb shift $flow_dir/eco/1_func.odb]
set mode_outputs [list func $flow_dir/eco/1_func.odb shift $flow_dir/eco/2_shift.odb]

# Constraints of each mode
# Functional mode reads the same constraints as the other stages.
set mode_constraints [list func $::env(SDC) shift constraints/shift/ocg.sdc]

# Repair margins (ps)
# Only the touched nets are routed again, and the extracted slack matched the
# sign-off figures exactly, so the margins cover the new wires only.
set eco_setup_margin 3
set eco_hold_margin 5

# Delay buffers for the endpoints that hold repair leaves
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_buffer_limit 10

# Detailed routing
# A pin left without access (DRT-1231) costs one more pass with its net unrouted.
set eco_route_passes 3
