# Clock arrival report

# Collect each register clock pin's arrival at each corner, in ps
# The arrival is the mean of the earliest and latest rising edges at the pin.
proc clock_pin_arrivals {clock} {
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]
                    && $name eq $clock} {
                    dict lappend times $corner [sta::time_sta_ui [$path arrival]]
                }
            }
            $paths finish
        }
        dict for {corner values} $times {
            set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
            dict set arrivals [get_full_name $pin] $corner $middle
        }
    }
    return $arrivals
}

# Find the registers that a timed path joins to a port
# Ports held by case analysis carry no path and drop out.
proc port_registers {} {
    set registers {}
    set limit 100000
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count $limit -endpoint_path_count $limit] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return [dict keys $registers]
}

# Report insertion delay, skew and port registers against the mean at each corner
proc report_clock_arrivals {clock report {share 0.05} {least_ps 30.0}} {
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max($share * $period, $least_ps)}]
    set arrivals [clock_pin_arrivals $clock]
    global macro_master macro_clock_pin macro_reader_map
    set macro_pins {}
    foreach inst [get_cells -filter "ref_name == $macro_master" *] {
        lappend macro_pins [get_full_name $inst]/$macro_clock_pin
    }
    set ports [port_registers]
    set handle [open $report w]
    puts $handle [format "%-8s %8s %8s %8s %8s %10s %8s" corner pins min_ps mean_ps max_ps skew_ps port_off]
    set failures 0
    foreach corner [sta::scenes] {
        set values {}
        set register_values {}
        dict for {pin corners} $arrivals {
            if {![dict exists $corners $corner]} { continue }
            set time [dict get $corners $corner]
            lappend values $time
            if {$pin ni $macro_pins} { dict set register_values $pin $time }
        }
        if {![llength $values]} {
            error "clock: $clock reaches no register at corner $corner"
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $register_values]] / [dict size $register_values]}]
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach register $ports {
            foreach pin [dict keys $register_values] {
                if {[string first "$register/" $pin] != 0} { continue }
                set off [expr {abs([dict get $register_values $pin] - $mean)}]
                if {$off > $bar} { incr over }
                if {$off > $worst} { set worst $off; set worst_pin $pin }
            }
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $handle [format "%-8s %8d %8.1f %8.1f %8.1f %10.1f %8.1f" $corner [llength $values] \
            $low $mean $high [expr {$high - $low}] $worst]
        puts [format "clock: %s at %s, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, port registers within %.1f ps of the mean (limit %.1f, %s)" \
            $clock $corner $low $high $mean [expr {$high - $low}] $worst $bar $worst_pin]
        foreach pin $macro_pins {
            if {![dict exists $arrivals $pin $corner]} { continue }
            set time [dict get $arrivals $pin $corner]
            set reader [string map $macro_reader_map [lindex [split $pin /] 0]]
            set reader_times {}
            dict for {register time_at} $register_values {
                if {[string first $reader $register] == 0} { lappend reader_times $time_at }
            }
            set reader_mean [expr {[llength $reader_times]
                ? [tcl::mathop::+ {*}$reader_times] / [llength $reader_times] : 0.0}]
            puts $handle [format "  %s %.1f ps, %+.1f ps from the mean, %+.1f ps from its reader's mean" \
                $pin $time [expr {$time - $mean}] [expr {$time - $reader_mean}]]
        }
        if {$over} {
            puts "clock: FAIL $over port registers at $corner are more than $bar ps from the mean"
            incr failures
        }
    }
    puts $handle "port registers: [llength $ports], limit [format %.1f $bar] ps"
    close $handle
    return $failures
}
