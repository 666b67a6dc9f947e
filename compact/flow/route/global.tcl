# Global routing and repair of the compact-outline derivative

source base/flow/route/global.tcl

# Repair slew again after setup repair
# Setup repair at global route may remove buffers. In the derivative it merged a
# buffered tree in channel B into one net of 69 loads, whose far pins reached
# 385 ps of slew at SS against the kit's 320 ps, and nothing repaired slew after
# it. Slew is repaired once more here, and the design is routed again. Routed
# wires came out slower than their global routes, and one buffer input passed
# here and reached 337 ps once extracted, so the repair keeps a margin.
set route_slew_margin 20
repair_design -slew_margin $route_slew_margin
detailed_placement
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $reports/congestion_slew.rpt -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
report_stage_timing slew $reports
write_guides $reports/ocg.guide
write_db $reports/1_global.odb
