# Flow gates

# Fail on an unconstrained endpoint or an unclocked register
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        error "check: constraints are incomplete, see $report"
    }
    puts "check: every endpoint is constrained"
}

# Fail on a macro off the grid, outside the core, turned or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set bad 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {![$inst isFixed]} {
            puts "check: macro $name is not fixed"
            incr bad
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            puts "check: macro $name is turned to [$inst getOrient]"
            incr bad
        }
        if {$x % $grid || $y % $grid} {
            puts "check: macro $name is off the manufacturing grid"
            incr bad
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: macro $name lies outside the core"
            incr bad
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0]
                && [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
                puts "check: macro $name overlaps $other"
                incr bad
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$bad} {
        error "check: $bad illegal macro placements"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros are legal"
}

# Fail on a supply pin left off its net or a broken grid
proc check_supplies {} {
    global power_net ground_net
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "check: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "check: $unconnected supply pins are not connected"
    }
    foreach net [list $power_net $ground_net] {
        check_power_grid -net $net
    }
    puts "check: every supply pin is connected"
}
