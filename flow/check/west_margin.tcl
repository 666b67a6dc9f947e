# West interface margin

# A placed database (PLACED=1) is timed with ideal clocks at the slow corner, and
# the west input paths must keep WEST_MARGIN ps. A final database is timed as the
# final stage does, and the west port registers' clock lateness against the mean
# of all registers must lie within WEST_LATENESS (ps, low and high).
set placed [expr {[info exists ::env(PLACED)] && $::env(PLACED)}]
set margin $::env(WEST_MARGIN)
lassign $::env(WEST_LATENESS) lateness_low lateness_high
set ::skip_reserve 1
set failures 0
set west_inputs {west_valid west_type west_last west_keep[*] west_data[*]}

# Time the west paths
proc west_slack {} {
    global west_inputs
    set paths [find_timing_paths -from [get_ports $west_inputs] -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "check: no timed path from the west inputs" }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

if {$placed} {
    set place_input $::env(DB)
    source flow/place/load.tcl
    estimate_parasitics -placement
    lassign [west_slack] slack endpoint
    set verdict [expr {$slack >= $margin ? "pass" : "FAIL"}]
    puts [format "check: %s west input paths at %.1f ps with ideal clocks, at least %.1f ps (%s)" \
        $verdict $slack $margin $endpoint]
    if {$verdict ne "pass"} { incr failures }
} else {
    source flow/settings/eco.tcl
    set corners {slow fast}
    set ::env(MODE) func
    set stage_input $::env(DB)
    set spef [file rootname $::env(DB)].spef
    source flow/eco/load.tcl
    source flow/final/clock_report.tcl
    lassign [west_slack] slack endpoint
    puts [format "check: west input paths at %.1f ps at the slow corner (%s)" $slack $endpoint]

    # Collect the west port registers
    set west_registers {}
    foreach path [find_timing_paths -from [get_ports $west_inputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} { dict set west_registers [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    foreach path [find_timing_paths -to [get_ports west_ready] -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1000] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} { dict set west_registers [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    if {![dict size $west_registers]} { error "check: no west port register found" }

    # Compare their clock arrival with the mean of all registers
    set arrivals [clock_pin_arrivals core_clk]
    set macros {}
    foreach inst [get_cells -filter "ref_name == $macro_master" *] { lappend macros [get_full_name $inst] }
    foreach corner [sta::scenes] {
        set all {}
        set west {}
        dict for {pin corners} $arrivals {
            if {![dict exists $corners $corner] || [lindex [split $pin /] 0] in $macros} { continue }
            set time [dict get $corners $corner]
            lappend all $time
            if {[dict exists $west_registers [join [lrange [split $pin /] 0 end-1] /]]} { lappend west $time }
        }
        if {![llength $west]} { error "check: no clock arrival at a west port register at $corner" }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set low [expr {[tcl::mathfunc::min {*}$west] - $mean}]
        set high [expr {[tcl::mathfunc::max {*}$west] - $mean}]
        set average [expr {[tcl::mathop::+ {*}$west] / [llength $west] - $mean}]
        set verdict [expr {$low >= $lateness_low && $high <= $lateness_high ? "pass" : "FAIL"}]
        puts [format "check: %s %d west port registers at %s, %+.1f to %+.1f ps from the mean (average %+.1f), target %+.1f to %+.1f ps" \
            $verdict [llength $west] $corner $low $high $average $lateness_low $lateness_high]
        if {$verdict ne "pass"} { incr failures }
    }
}

if {$failures} {
    puts "check: FAIL, $failures items"
    exit 1
}
puts "check: PASS"
