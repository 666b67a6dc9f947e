# Hold repair in shift mode

# The functional constraints bound rst_n with no hold check, but in shift mode it is a
# static test input timed to scan_clk, and its path to the synchronizer needs delay.
set stage_input build/flow/cts/2_repaired.odb
set clock_tree_built 1
set ::env(SDC) constraints/shift/ocg.sdc
source flow/cts/load.tcl
set reports build/flow/cts

# Repair hold at both corners on placed wires
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report shift-mode hold
set hold [sta::worst_slack -corner fast -min]
set hold_slow [sta::worst_slack -corner slow -min]
puts [format "timing: shift hold WNS %.1f ps at FF, %.1f ps at SS" $hold $hold_slow]
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 > $reports/timing_shift_hold.rpt
write_db $reports/3_shift.odb
