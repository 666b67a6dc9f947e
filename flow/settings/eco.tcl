# Timing ECO settings

# Stage folder
# A trial on a copy of the routed database sets FLOW to a folder of its own. The
# final stage sets STAGE, so that flow/eco/check.tcl times the filled database.
set flow_dir build/flow
if {[info exists ::env(FLOW)]} { set flow_dir $::env(FLOW) }
set stage eco
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }

# Databases timed after routing and their extraction
set timed_databases [list eco $flow_dir/eco/3_route.odb final $flow_dir/final/ocg.odb]
set timed_parasitics [list eco $flow_dir/eco/3_route.spef final $flow_dir/final/ocg.spef]

# Databases before and after the repair in each mode
# A further round starts from the routed database of the round before.
set mode_inputs [list func $flow_dir/route/ocg.odb shift $flow_dir/eco/1_func.odb]
if {[info exists ::env(ECO_ROUND_INPUT)]} {
    dict set mode_inputs func $::env(ECO_ROUND_INPUT)
}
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
