# Clock tree and post-tree repair, 1.25 GHz speed grade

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

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well ahead
# of their readers, so they are hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} { continue }
    set iterm [$inst findITerm $macro_clock_pin]
    if {[[$iterm getNet] getName] ne $macro_clock_net} {
        error "cts: [$inst getName] is clocked by [[$iterm getNet] getName], not $macro_clock_net"
    }
    $iterm disconnect
    lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins taken off $macro_clock_net"

# Take the port registers off the tree
# They are clocked from leaves of their own once the tree stands, below. A port
# register behind a clock gate stays on its gate's branch.
proc port_registers_of {patterns} {
    set registers {}
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            dict set registers [sta::sta_to_db_inst $cell] [get_full_name $cell]
        }
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 100000] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            dict set registers [sta::sta_to_db_inst $cell] [get_full_name $cell]
        }
    }
    return $registers
}

set port_flops {}
set port_names {}
set gated_ports 0
dict for {inst name} [port_registers_of $port_leaf_ports] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {[[$iterm getNet] getName] ne $macro_clock_net} {
        incr gated_ports
        continue
    }
    $iterm disconnect
    lappend port_flops $inst
    dict set port_names $inst $name
}
puts "cts: [llength $port_flops] port registers taken off $macro_clock_net, $gated_ports behind clock gates left on their branches"

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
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

# Hang each SRAM on the nearest leaf of the ungated tree
set leaves [tree_leaves [$block findNet $macro_clock_net]]
foreach inst $srams {
    set iterm [$inst findITerm $macro_clock_pin]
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
    puts [format "cts: %s on %s, %.1f um from its driver" [$inst getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Drive each SRAM clock pin from a buffer of its own
# An SRAM clock pin loads a leaf like fifty flops. Two on one leaf took a spare flop on
# it to 150 ps of clock slew at SS before routing, so the leaf sees a buffer input instead.
# The buffer is put beside the pin, outside the macro, and legalized below.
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

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree
# Port delays now follow the register nearest the mean arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/settings/reserve.tcl

# Collect the nets of the ungated tree
proc free_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { continue }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[free_tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}

# Give the latest rising arrival of a pin at the slow corner, in ps
proc slow_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { return "" }
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
    }
    $paths finish
    return $latest
}

# Measure the port registers of one side against the mean of all registers
# The aim is the side's earliest register (low) or its mean (mean) at the given
# offset from the mean of all registers. The error is how far the side is late.
proc port_side_error {flops aim} {
    global macro_master port_names
    lassign $aim kind offset
    estimate_parasitics -placement
    sta::worst_slack -max
    set arrivals [clock_pin_arrivals core_clk]
    set macros {}
    foreach inst [get_cells -filter "ref_name == $macro_master" *] { lappend macros [get_full_name $inst] }
    set times {}
    dict for {pin corners} $arrivals {
        if {[dict exists $corners slow] && [lindex [split $pin /] 0] ni $macros} { lappend times [dict get $corners slow] }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set side {}
    foreach inst $flops {
        set pin [dict get $port_names $inst]/CLK
        if {[dict exists $arrivals $pin slow]} { lappend side [dict get $arrivals $pin slow] }
    }
    if {![llength $side]} { return [list 0.0 0.0 0.0 $mean] }
    set low [tcl::mathfunc::min {*}$side]
    set high [tcl::mathfunc::max {*}$side]
    set reference [expr {$kind eq "low" ? $low : [tcl::mathop::+ {*}$side] / [llength $side]}]
    return [list [expr {$reference - $mean - $offset}] [expr {$low - $mean}] [expr {$high - $mean}] $mean]
}

# Split registers into compact leaves
# Each cut halves the group across its longer side, until a group fits a leaf.
proc split_leaves {members size} {
    if {[llength $members] <= $size} { return [list $members] }
    set xs [lmap member $members { lindex $member 2 }]
    set ys [lmap member $members { lindex $member 1 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 1}]
    set sorted [lsort -integer -index $index $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_leaves [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_leaves [lrange $sorted $half end] $size]]
}

# Clock the port registers from leaves of their own
# Each side's registers are split into compact leaves of at most port_leaf_size,
# each leaf buffer at its registers' centre, and the leaves hang on one driver.
# The driver's tap on the ungated tree and its size are chosen by the measured
# arrival, so that each side meets its aim.
set db [ord::get_db]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set tree_nets [free_tree_nets [$block findNet $macro_clock_net]]
set port_sides {}
foreach side {west east} {
    set members {}
    foreach inst $port_flops {
        lassign [$inst getLocation] x y
        if {($side eq "west") == ($x < $die_middle)} { lappend members [list $inst $y $x] }
    }
    if {![llength $members]} { continue }
    set trunk [odb::dbNet_create $block port_clock_$side]
    $trunk setSigType CLOCK
    set driver [odb::dbInst_create $block [$db findMaster [lindex $port_leaf_drivers end]] port_clock_${side}_driver]
    [$driver findITerm Y] connect $trunk
    set sum_x 0
    set sum_y 0
    set side_flops {}
    set groups [split_leaves $members $port_leaf_size]
    for {set leaf 0} {$leaf < [llength $groups]} {incr leaf} {
        set group [lindex $groups $leaf]
        set net [odb::dbNet_create $block port_clock_${side}_$leaf]
        $net setSigType CLOCK
        set leaf_x 0
        set leaf_y 0
        foreach member $group {
            lassign $member inst y x
            [$inst findITerm CLK] connect $net
            lappend side_flops $inst
            incr leaf_x $x
            incr leaf_y $y
        }
        set size [llength $group]
        set buffer [odb::dbInst_create $block [$db findMaster $port_leaf_buffer] port_clock_${side}_leaf_$leaf]
        $buffer setLocation [expr {$leaf_x / $size}] [expr {$leaf_y / $size}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $net
        incr sum_x [expr {$leaf_x / $size}]
        incr sum_y [expr {$leaf_y / $size}]
    }
    set driver_x [expr {$sum_x / [llength $groups]}]
    set driver_y [expr {$sum_y / [llength $groups]}]
    $driver setLocation $driver_x $driver_y
    $driver setPlacementStatus PLACED
    dict set port_sides $side [list $driver $side_flops $driver_x $driver_y]
    puts "cts: [llength $side_flops] $side port registers on [llength $groups] leaves"
}
global_connect
detailed_placement

# Choose each side's tap and driver size
foreach side [dict keys $port_sides] {
    lassign [dict get $port_sides $side] driver side_flops driver_x driver_y
    set aim [dict get $port_leaf_aim $side]
    set driver_input [$driver findITerm A]
    estimate_parasitics -placement
    sta::worst_slack -max
    set taps {}
    foreach net $tree_nets {
        set source [$net getFirstOutput]
        if {$source eq "NULL"} { continue }
        lassign [$source getAvgXY] found x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
        set arrival [slow_arrival [[$source getInst] getName]/[[$source getMTerm] getName]]
        if {$arrival ne ""} { lappend taps [list $net $arrival $distance] }
    }

    # Move the tap until the predicted and the measured arrival agree
    lassign [port_side_error $side_flops $aim] - - - mean
    set stage_delay 60.0
    set tap ""
    for {set round 0} {$round < 4} {incr round} {
        set best ""
        foreach candidate $taps {
            lassign $candidate net arrival distance
            set cost [expr {abs($arrival + $stage_delay - $mean - [lindex $aim 1]) + 0.3 * $distance}]
            if {$best eq "" || $cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
        if {$best eq $tap} { break }
        set tap $best
        lassign $tap net arrival distance
        if {[$driver_input getNet] ne "NULL"} { $driver_input disconnect }
        $driver_input connect $net
        lassign [port_side_error $side_flops $aim] error low high mean
        set stage_delay [expr {$error + $mean + [lindex $aim 1] - $arrival}]
        puts [format "cts: %s port registers tapped on %s (%.1f ps, %.1f um), %+.1f to %+.1f ps from the mean" \
            $side [$net getName] $arrival $distance $low $high]
    }

    # Size the driver for the aim
    set best_master ""
    foreach master $port_leaf_drivers {
        $driver swapMaster [$db findMaster $master]
        lassign [port_side_error $side_flops $aim] error low high mean
        if {$best_master eq "" || abs($error) < $best_error} {
            set best_master $master
            set best_error [expr {abs($error)}]
            set best_range [list $low $high]
        }
    }
    $driver swapMaster [$db findMaster $best_master]
    puts [format "cts: %s port registers driven by %s, %+.1f to %+.1f ps from the mean at SS" \
        $side $best_master {*}$best_range]
}
detailed_placement
estimate_parasitics -placement
read_sdc $::env(SDC)
source flow/settings/reserve.tcl

# Mark the new leaves as clock network
# Nets made through the database after the tree stay off the timer's clock network,
# which leaves their registers unconstrained, until the clock is set again.
set_propagated_clock [get_clocks core_clk]

# Give the clock gate above a net, or the root for the ungated tree
proc clock_domain {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set source [$net getFirstOutput]
        if {$source eq "NULL"} { return root }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![string match BUF* $master]} { return root }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return root }
    }
    return root
}

# Move the chain ends near the mean
# A chain's first and last flops meet scan_in and scan_out, so they are port
# registers too. Each one further than port_move_bound from the mean at SS moves
# to the leaf net within port_move_reach, behind the same clock gate, whose
# registers arrive nearest the mean. One that would still be more than
# port_move_far_bound off the mean looks again out to port_move_far_reach.
estimate_parasitics -placement
sta::worst_slack -max
set arrivals [clock_pin_arrivals core_clk]
set times {}
set macros [lmap inst [get_cells -filter "ref_name == $macro_master" *] { get_full_name $inst }]
dict for {pin corners} $arrivals {
    if {[dict exists $corners slow] && [lindex [split $pin /] 0] ni $macros} { lappend times [dict get $corners slow] }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set leaf_times {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match port_clock_* [$net getName]]} { continue }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} { continue }
        set pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        if {[dict exists $arrivals $pin slow]} { lappend sinks [dict get $arrivals $pin slow] }
    }
    if {[llength $sinks]} {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        dict set leaf_times $net [list [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}] $x $y [clock_domain $net]]
    }
}
set moved 0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
dict for {inst name} [port_registers_of {scan_in* scan_out*}] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $arrivals $name/CLK slow]} { continue }
    set arrival [dict get $arrivals $name/CLK slow]
    if {abs($arrival - $mean) <= $port_move_bound} { continue }
    set domain [clock_domain [$iterm getNet]]
    lassign [$inst getLocation] x y
    foreach reach [list $port_move_reach $port_move_far_reach] {
        set best ""
        dict for {net figures} $leaf_times {
            lassign $figures time net_x net_y net_domain
            if {$net_domain ne $domain || (abs($net_x - $x) + abs($net_y - $y)) / $dbu > $reach} { continue }
            if {$best eq "" || abs($time - $mean) < $best_off} {
                set best $net
                set best_off [expr {abs($time - $mean)}]
            }
        }
        if {$best ne "" && $best_off <= $port_move_far_bound} { break }
    }
    if {$best eq "" || $best_off >= abs($arrival - $mean)} { continue }
    $iterm disconnect
    $iterm connect $best
    incr moved
    lassign [dict get $leaf_times $best] time net_x net_y
    puts [format "cts: %s moved from %+.1f ps to %s at %+.1f ps from the mean, %.1f um away" $name \
        [expr {$arrival - $mean}] [$best getName] [expr {$time - $mean}] \
        [expr {(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]]
}
puts "cts: $moved chain ends moved nearer the mean"
estimate_parasitics -placement
set_propagated_clock [get_clocks core_clk]
report_stage_timing tree $reports
report_clock_arrivals core_clk $reports/clock_tree.rpt

# Repair slew and capacitance, then setup at SS and hold at FF
# Case analysis holds the scan enable, and repair leaves a constant net alone, so the
# hold is lifted while its fanout of every scan flop is buffered.
# Keep hold delay off the west compare
# Hold repair would put its delay on a west input's net ahead of the fork, which
# the compare cone shares, so each net from a west input to its first fork is held
# and the delay lands on the branches after it. The hold is stored in the
# database, so the later stages keep it.
set held_nets 0
foreach port [get_ports -filter "direction == input" $west_compare_ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} { error "cts: [get_full_name $port] is not a port of the block" }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        $net setDoNotTouch 1
        incr held_nets
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { break }
        set load [[lindex $loads 0] getInst]
        if {![string match BUF* [[$load getMaster] getName]]} { break }
        set net [[$load findITerm Y] getNet]
    }
}
puts "cts: $held_nets west input nets held up to their first fork"

unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose

# Find where an endpoint's hold delay has setup room
# The input pin of the endpoint's worst hold path whose worst setup path has the
# most slack. A pin on a net held against change qualifies only where that net
# forks, since a buffer there delays that pin alone.
proc hold_delay_pin {endpoint} {
    set best $endpoint
    set best_slack [get_property $endpoint slack_max]
    foreach path [find_timing_paths -to $endpoint -path_delay min] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL"} { continue }
            if {[$net isDoNotTouch]} {
                set loads 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                }
                if {$loads < 2} { continue }
            }
            set slack [get_property $pin slack_max]
            if {$slack > $best_slack} {
                set best $pin
                set best_slack $slack
            }
        }
    }
    return $best
}

# Put the west data registers' hold delay after the fork
# Hold repair would put it at a register's input, which the multiplexer's select
# path shares, and in trial 7 three such buffers took a select path to -21.1 ps
# once routed. Each west data register short of the hold margin gets its delay on
# the pin found above, the multiplexer's data pin, before hold repair runs.
set west_delays 0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach pin [get_pins -quiet u_west_if.entry*/D] {
    if {[get_property $pin slack_min] >= $hold_margin} { continue }
    set target [hold_delay_pin $pin]
    lassign [[sta::sta_to_db_pin $target] getAvgXY] found x y
    set count 0
    while {[get_property $pin slack_min] < $hold_margin && $count < 10} {
        set held [[sta::sta_to_db_pin $target] getNet]
        set release [$held isDoNotTouch]
        if {$release} { $held setDoNotTouch 0 }
        insert_buffer -buffer_cell $west_hold_buffer -load_pins $target -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name west_hold -net_name west_hold_net
        if {$release} { $held setDoNotTouch 1 }
        incr count
    }
    incr west_delays $count
}
puts "cts: $west_delays hold delay buffers on the west data registers' multiplexer pins"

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
