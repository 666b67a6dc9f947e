# Keep-stage reserve

# Revision B adds one AND ahead of the slot assigner's keep stage by metal change only,
# so the flow holds that stage 60 ps inside the period. This bound is the flow's own and
# is not part of the sign-off constraints, and the final reports leave it out.
set keep_stage_reserve 60
set keep_stage [get_cells {u_slot_assigner.k_* u_slot_assigner.entry* u_slot_assigner.free_count*
    u_slot_assigner.tile_first_reg u_slot_assigner.out_slot_reg}]
if {![info exists ::skip_reserve] && [llength [get_clocks -quiet core_clk]]} {
    set_max_delay [expr {[get_property [get_clocks core_clk] period] - $keep_stage_reserve}] -to $keep_stage
}
