# Global routing and repair on its parasitics

set stage_input build/flow/cts/ocg.odb
set clock_tree_built 1
source flow/cts/load.tcl
source flow/settings/route.tcl
source flow/cts/report.tcl
source flow/place/checks.tcl
set reports build/flow/route

# Route every net globally
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $reports/congestion.rpt -verbose

# Judge timing on global-route parasitics
estimate_parasitics -global_routing
report_stage_timing global $reports
file rename -force $reports/timing_worst.rpt $reports/timing_global_worst.rpt
file rename -force $reports/timing_hold.rpt $reports/timing_global_hold.rpt

# Repair on the routed parasitics
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -verbose
repair_timing -hold -hold_margin $route_hold_margin -verbose
detailed_placement

# Route every net again
# An incremental route after repair took longer than a full one on this block, over
# ten minutes against four.
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $reports/congestion_repair.rpt -verbose

# Repair antennas
# The kit's technology LEF carries no antenna rules, so this finds nothing on ASAP7.
if {[check_antennas -report_file $reports/antenna_global.rpt]} {
    repair_antennas -iterations $antenna_iterations
    check_placement -verbose
    check_antennas -report_file $reports/antenna_global.rpt
}

# Report the repaired global route
global_connect
check_supplies
estimate_parasitics -global_routing
report_stage_timing repaired $reports
write_guides $reports/ocg.guide
write_db $reports/1_global.odb
