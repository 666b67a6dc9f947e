# Slew and timing repair on the routed database in one mode, 1.25 GHz speed grade

source flow/settings/eco.tcl
set stage_input [dict get $mode_inputs $::env(MODE)]
set spef $flow_dir/eco/$::env(MODE).spef
set corners {slow fast}
source flow/eco/load.tcl
report_mode_timing routed

# Hold the keep stage inside its reserve while repairing
source flow/settings/reserve.tcl

# Record each cell's master and place, and each net's pins
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} { continue }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set places_before [cell_places]
set pins_before [net_pins]
global_route -start_incremental

# Repair slew at SS on the extracted parasitics, in functional mode only
# A 146 um net from an AND2x2 to u_config.z_active[3]_reg came to 246 ps of slew
# on its global route and to 354 ps once routed, against the kit's 320 ps, and
# no stage after global route repairs slew. The margin is the global-route
# repair's, so that the new wires keep the limit once routed.
set eco_slew_margin 20
if {$mode eq "func"} {
    repair_design -slew_margin $eco_slew_margin -verbose
}

# Repair setup at SS, in functional mode only
# Shift runs at a tenth of the functional clock rate. Cloning and pin swaps are
# left out, so the netlist changes by added buffers and sizes alone. Buffer
# removal is left out too, because merging two routed nets stopped repair with
# RSZ-0074 (no tree from the global routes of the merged net).
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -verbose
}

# Repair hold at both corners
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Find where an endpoint's hold delay has setup room
# The delay goes on the input pin of the endpoint's worst hold path whose worst
# setup path has the most slack. A pin on a net held against change qualifies only
# where that net forks, since a buffer there delays that pin alone. At a west data
# register that is the multiplexer's data pin after the fork, because a buffer at
# the register's input would also delay the select path, which sets its setup.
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

# Buffer the hold endpoints that repair left (RSZ-0064)
set leftovers {}
foreach path [find_timing_paths -path_delay min -slack_max [expr {$eco_hold_margin - 0.01}] \
                  -group_path_count 100 -endpoint_path_count 1] {
    lappend leftovers [get_full_name [$path pin]]
}
set leftovers [lsort -unique $leftovers]
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach name $leftovers {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [sta::is_clock $pin]} {
        puts "eco: $name is a port or a clock pin and keeps its hold miss"
        continue
    }
    set target [hold_delay_pin $pin]
    lassign [[sta::sta_to_db_pin $target] getAvgXY] found x y
    set count 0
    while {[get_property $pin slack_min] < $eco_hold_margin && $count < $eco_hold_buffer_limit} {
        set held [[sta::sta_to_db_pin $target] getNet]
        set release [$held isDoNotTouch]
        if {$release} { $held setDoNotTouch 0 }
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins $target \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold -net_name eco_hold_net
        if {$release} { $held setDoNotTouch 1 }
        incr count
    }
    incr added $count
    puts [format "eco: %s hold %.1f ps after %d delay buffers at %s" $name [get_property $pin slack_min] $count \
        [get_full_name $target]]
}
puts "eco: $added delay buffers on [llength $leftovers] endpoints that repair left"
report_mode_timing repaired

# Legalize the new and resized cells only
# A cell that kept its footprint is locked, so that the placer moves no
# neighbour off its wires. Flavours of one cell share their layout.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} { continue }
    set before [lindex [dict get $places_before $name] 0]
    if {[regsub {_(R|L|SL)$} $before {}] eq [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Find the changed cells and the nets whose pins changed
set places_after [cell_places]
set changed_cells {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        lappend changed_cells $name
    }
}
set removed_cells {}
foreach name [dict keys $places_before] {
    if {![dict exists $places_after $name]} { lappend removed_cells $name }
}
set changed_nets {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed_nets $name
    }
}

# Stop on a changed spare cell or clock net
foreach name [concat $changed_cells $removed_cells] {
    if {[string match spare_* $name]} { error "eco: spare cell $name was changed" }
}
set clock_nets {}
foreach net [sta::find_all_clk_nets] { lappend clock_nets [$net getName] }
foreach name $changed_nets {
    if {$name in $clock_nets} { error "eco: clock net $name was changed" }
}

# Take the wires off the changed nets and the nets of changed cells
set unrouted $changed_nets
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend unrouted [$net getName] }
    }
}
foreach name [lsort -unique $unrouted] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Route them globally
global_route -end_incremental -congestion_report_file $reports/congestion_$mode.rpt

# List every net left without wires
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set handle [open $reports/$mode.unrouted w]
puts $handle [join $unrouted \n]
close $handle
set handle [open $reports/$mode.cells w]
foreach name $changed_cells {
    puts $handle "$name [[[$block findInst $name] getMaster] getName]"
}
foreach name $removed_cells {
    puts $handle "$name removed"
}
close $handle
puts "eco: $mode changed [llength $changed_cells] cells, removed [llength $removed_cells] and changed\
    the pins of [llength $changed_nets] nets, [llength $unrouted] nets to route"

write_db [dict get $mode_outputs $mode]
