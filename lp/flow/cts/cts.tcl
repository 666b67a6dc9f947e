# Clock tree and post-tree repair of the low-power derivative

set stage_input build/flow/place/ocg.odb
set clock_tree_built 0
source flow/cts/load.tcl
source flow/cts/report.tcl
source flow/final/clock_report.tcl
source flow/place/checks.tcl
read_sdc $::env(SDC)
source flow/settings/reserve.tcl
set reports build/flow/cts
set block [ord::get_db_block]

# Take the SRAM clock gates off the tree
# Each macro is clocked through a gate of its own. The tree builder would put the
# gates on a branch of their own, clocked well ahead of their readers, so the gates'
# clock pins are hung on the register tree once it is built, as the macros were.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} { continue }
    set gated [[$inst findITerm $macro_clock_pin] getNet]
    set gate [[$gated getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    set iterm [$gate findITerm CLK]
    if {[[$iterm getNet] getName] ne $macro_clock_net} {
        error "cts: [$gate getName] is clocked by [[$iterm getNet] getName], not $macro_clock_net"
    }
    $iterm disconnect
    lappend srams $inst
    lappend sram_gates $gate
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off $macro_clock_net"

# Build the tree
# Dummy loads only pad leaves for balance, and on the compact outline they drew 2 mW
# of the workload's power. Without them the port registers came closer to the mean.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
write_db $reports/1_tree.odb

# Find the leaf nets of the ungated tree that clock registers
proc tree_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            continue
        } elseif {[$master isSequential]} {
            incr registers
        } elseif {[string match BUF* [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$output getNet]]
                }
            }
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}

# Move registers off the inner tree nets
source flow/cts/inner_registers.tcl

# Hang each SRAM clock gate on the nearest leaf of the ungated tree
set leaves [tree_leaves [$block findNet $macro_clock_net]]
foreach gate $sram_gates {
    set iterm [$gate findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net $leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { continue }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "cts: %s on %s, %.1f um from its driver" [$gate getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Drive each SRAM clock pin from a buffer of its own
# An SRAM clock pin loads a gate like fifty flops, so the gate drives a buffer beside
# the pin, outside the macro, which is legalized below.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set index 0
foreach inst $srams {
    set iterm [$inst findITerm $macro_clock_pin]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {([$box xMin] - $macro_clock_buffer_gap * $dbu) / $dbu}]
    } else {
        set buffer_x [expr {([$box xMax] + $macro_clock_buffer_gap * $dbu) / $dbu}]
    }
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [sta::find_pin "[$inst getName]/$macro_clock_pin"] \
        -location [list $buffer_x [expr {$y / $dbu}]] -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
    incr index
}

# Split leaves that reach far
# With fewer registers on the loader's branch, the tree builder made a leaf that
# runs 71 um from its buffer across the band, and its far registers saw 78.6 ps of
# routed clock slew at TT against the 60 ps limit. Registers more than leaf_reach
# from their leaf buffer get a buffer of their own at their centre.
set leaf_reach 45.0
set split 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]
            || [[$iterm getMTerm] getName] ne "CLK"} { continue }
        lassign [$iterm getAvgXY] found x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > $leaf_reach} {
            lappend far [sta::find_pin "[$inst getName]/CLK"]
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {[llength $far] == 0} { continue }
    set centre [list [expr {$sum_x / double([llength $far]) / $dbu}] [expr {$sum_y / double([llength $far]) / $dbu}]]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $far -location $centre \
        -buffer_name leaf_split_buffer_$split -net_name leaf_split_$split
    puts [format "cts: %d registers of %s beyond %.0f um get a buffer at %.1f, %.1f um" \
        [llength $far] [$net getName] $leaf_reach {*}$centre]
    incr split
}

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree
# Port delays now follow the register nearest the mean arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/settings/reserve.tcl
report_stage_timing tree $reports
report_clock_arrivals core_clk $reports/clock_tree.rpt

# Bring late and early port registers towards the mean
# Gated branches two gates deep pull the mean arrival later, and scan-chain ends
# in the readers then land near the port-register limit at SS. A port register
# more than port_target after the mean moves up to the net above its leaf buffer,
# which stays on the same gated clock, and one more than port_target before the
# mean gets a buffer of its own on its clock pin.
set port_target 40.0
set arrivals [clock_pin_arrivals core_clk]
set times {}
dict for {pin corners} $arrivals {
    if {[dict exists $corners slow] && ![string match "*/$macro_clock_pin" $pin]} {
        lappend times [dict get $corners slow]
    }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} { dict set flops [string map {\\ {}} [$inst getName]] $inst }
}
set moved 0
foreach register [port_registers] {
    if {![dict exists $arrivals $register/CLK slow]} { continue }
    set offset [expr {[dict get $arrivals $register/CLK slow] - $mean}]
    set inst [dict get $flops [string map {\\ {}} $register]]
    set iterm [$inst findITerm CLK]
    set driver [[$iterm getNet] getFirstOutput]
    if {$offset > $port_target && $driver ne "NULL"
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set parent [[[$driver getInst] findITerm A] getNet]
        $iterm disconnect
        $iterm connect $parent
        puts [format "cts: %s %+.1f ps from the mean, moved to %s" $register $offset [$parent getName]]
        incr moved
    } elseif {$offset < -$port_target} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta::find_pin "[$inst getName]/CLK"] \
            -buffer_name port_clock_buffer_$moved -net_name port_clock_$moved
        puts [format "cts: %s %+.1f ps from the mean, given a buffer" $register $offset]
        incr moved
    }
}
if {$moved} {
    estimate_parasitics -placement
    detailed_placement
    estimate_parasitics -placement
    read_sdc $::env(SDC)
    source flow/settings/reserve.tcl
    report_stage_timing ports $reports
    report_clock_arrivals core_clk $reports/clock_ports.rpt
}

# Repair slew and capacitance, then setup at SS and hold at FF
# Case analysis holds the scan enable, and repair leaves a constant net alone, so the
# hold is lifted while its fanout of every scan flop is buffered.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# Report the repaired tree
report_stage_timing cts $reports
set failures [report_clock_arrivals core_clk $reports/clock.rpt]
if {$failures} {
    puts "cts: port registers are off the mean arrival at $failures corners, see $reports/clock.rpt"
}
check_constraints $reports/check_setup.rpt
write_db $reports/2_repaired.odb
