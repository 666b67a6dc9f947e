# Detailed routing

set stage_input build/flow/route/1_global.odb
set clock_tree_built 1
source flow/cts/load.tcl
source flow/settings/route.tcl
set reports build/flow/route

# Route on the global guides
if {![grt::have_routes]} {
    error "route: the database holds no global route"
}
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1 \
    -via_in_pin_bottom_layer $via_in_pin_layer -via_in_pin_top_layer $via_in_pin_layer

# Repair antennas the router left
if {[check_antennas -report_file $reports/antenna_detail.rpt]} {
    repair_antennas
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_end_iteration \
        -via_in_pin_bottom_layer $via_in_pin_layer -via_in_pin_top_layer $via_in_pin_layer -verbose 1
    check_antennas -report_file $reports/antenna_detail.rpt
}

# Count what is left
set markers 0
if {[file exists $reports/drc.rpt]} {
    set handle [open $reports/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "route: $markers DRC markers after detailed routing"
if {![design_is_routed]} {
    error "route: some nets are not routed"
}
report_design_area
write_db $reports/2_detail.odb
