# Repair, detailed placement and placed timing

set place_input build/flow/place/5_chains.odb
source flow/place/load.tcl
source flow/place/checks.tcl

# Buffer every switching port
# buffer_ports leaves out the clock inputs and the inputs under case analysis, so the
# test inputs get their buffers by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port $case_ports {
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $port_buffer_cell \
        -buffer_name ${port}_buffer
}

# Repair slew, capacitance and fanout on placed wires
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup by sizing and buffering, on RVT and LVT only
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# Report timing at the slow corner
set reports build/flow/place
report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} \
    -digits 1 > $reports/timing_worst.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/timing_hold.rpt

# Report the tree links and the SRAM paths
foreach node {u_level3 u_root} {
    set node_inputs [get_pins -of_objects [get_cells $node.*] -filter "direction == input"]
    report_checks -path_delay max -to $node_inputs -group_path_count 5 -digits 1 > $reports/timing_link_$node.rpt
}
set srams [get_cells -filter "ref_name == $macro_master" *]
report_checks -path_delay max -through [get_pins -of_objects $srams -filter "direction == output"] \
    -group_path_count 5 -digits 1 > $reports/timing_sram_read.rpt
report_checks -path_delay max -to [get_pins -of_objects $srams -filter "direction == input"] \
    -group_path_count 5 -digits 1 > $reports/timing_sram_write.rpt

# Sum failing endpoints by unit
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -slack_max 0] {
    set endpoint [get_full_name [$path pin]]
    set parts [split $endpoint ./]
    set unit [lindex $parts 0]
    if {[string match gen_* $unit]} {
        set unit [lindex $parts 0].[lindex $parts 1]
    }
    regsub -all {\[[0-9]+\]} $unit {} unit
    # Path slack comes in seconds, the report in ps
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 $slack]
    }
    lassign [dict get $units $unit] count worst
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
}
set handle [open $reports/timing_units.rpt w]
puts $handle [format "%-24s %10s %12s" unit endpoints worst_ps]
dict for {unit figures} $units {
    puts $handle [format "%-24s %10d %12.1f" $unit {*}$figures]
}
close $handle

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at the slow corner" $wns $tns $hold]
report_design_area
set handle [open $reports/timing.rpt w]
puts $handle [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f" $wns $tns $hold]
close $handle

write_sdc $reports/ocg.sdc

# List instance and pin boxes for the picture
set block [ord::get_db_block]
set handle [open $reports/ocg.boxes w]
puts $handle "dbu [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match spare_* $name]} {
        set kind spare
    } elseif {[$master isSequential]} {
        set kind flop
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $handle
write_db $reports/6_detail.odb
