# Worst path of each path class of the speed grade's plan
#
# Times a synthesized netlist (NETLIST, in sta) with every Vt flavor's views and
# no wires, or a placed database (DB, in openroad) with placement parasitics, at
# the slow corner with ideal clocks under the functional constraints in SDC. With
# SPEF as well, the database is a routed one, timed with those parasitics and its
# propagated clocks. For
# each class it gives the worst setup path: slack, depth in cells, the Vt mix of
# the path's cells, and the start and end points. A class that matches no path
# fails the run, because a class left empty would read as a pass.
#
# Environment: NETLIST or DB (and SPEF), SDC, REPORT (the full paths, one per class)

set report $::env(REPORT)
if {[info exists ::env(DB)]} {
    set place_input $::env(DB)
    if {[info exists ::env(SPEF)]} {
        puts "classes: $place_input at the slow corner, propagated clocks, parasitics from $::env(SPEF), under $::env(SDC)"
        set ::clock_tree_built 1
        set ::routed_spef $::env(SPEF)

        # Leave out the keep-stage reserve, a bound of the flow alone, as the sign-off reports do
        set ::skip_reserve 1
        source flow/place/load.tcl
    } else {
        puts "classes: $place_input at the slow corner, ideal clocks, placement parasitics, under $::env(SDC)"
        source flow/place/load.tcl
        estimate_parasitics -placement
    }
} else {
    set netlist $::env(NETLIST)
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    puts "classes: $netlist at the slow corner, ideal clocks, no wires, under $::env(SDC)"
    suppress_msg 1212
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        }
    }
    read_liberty $nldm/fakeram_256x64.lib
    read_verilog $netlist
    link_design ocg
    read_sdc $::env(SDC)
}

proc flops {pattern} {
    return [get_cells -quiet $pattern -filter "ref_name =~ DFF* || ref_name =~ SDF*"]
}
proc pins_of {cells names} {
    set pins {}
    foreach name $names {
        set found [get_pins -quiet -of_objects $cells -filter "name == $name"]
        if {[llength $found]} {
            lappend pins {*}$found
        }
    }
    return $pins
}
set readers {gen_copy*.u_reader.*}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]

# Each class: name, from, to
set classes [list \
    [list "west compare" [get_ports {west_valid west_type west_last west_keep[*] west_data[*]}] \
        [flops {u_west_if.entry0_in_range*}]] \
    [list "sram read" [get_cells gen_copy*.u_sram.u_ram] [flops {gen_copy*.u_reader.*}]] \
    [list "reader word buffer" {} \
        [flops {gen_copy*.u_reader.word_data* gen_copy*.u_reader.word_gaps* gen_copy*.u_reader.word_last* gen_copy*.u_reader.word_pair*}]] \
    [list "reader candidates" {} [flops {gen_copy*.u_reader.c_*}]] \
    [list "leaf heads to level 2" [flops {gen_copy*.u_reader.leaf_head* gen_copy*.u_reader.leaf_count* gen_copy*.u_reader.ring_*}] \
        [flops {gen_level2*.u_node.*}]] \
    [list "level 1 loop (leaf pop)" [flops {gen_copy*.u_reader.leaf_head* gen_copy*.u_reader.leaf_count* gen_copy*.u_reader.ring_*}] \
        [flops {gen_copy*.u_reader.leaf_head* gen_copy*.u_reader.leaf_count* gen_copy*.u_reader.ring_read*}]] \
    [list "level 2 loop" [flops {gen_level2*.u_node.*}] [flops {gen_level2*.u_node.*}]] \
    [list "level 2 to level 3" [flops {gen_level2*.u_node.*}] [flops {u_level3.*}]] \
    [list "level 3 loop" [flops {u_level3.*}] [flops {u_level3.*}]] \
    [list "level 3 to root" [flops {u_level3.*}] [flops {u_root.*}]] \
    [list "root loop" [flops {u_root.*}] [flops {u_root.*}]] \
    [list "root to slot assigner" [flops {u_root.*}] [flops {u_slot_assigner.*}]] \
    [list "slot keep" {} [flops {u_slot_assigner.k_* u_slot_assigner.entry* u_slot_assigner.out_slot*}]] \
    [list "slot increment" {} [flops {u_slot_assigner.counter* u_slot_assigner.free_count* u_slot_assigner.k_base_plus*}]] \
    [list "loader compaction" [flops {u_loader.*}] [flops {u_loader.*}]] \
    [list "clock-gate enables" {} [pins_of $gates ENA]] \
    [list "any" {} {}] \
]

proc cells_of {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[llength $cells] == 0 || [get_full_name [lindex $cells end]] ne [get_full_name $cell]} {
            lappend cells $cell
        }
    }
    return $cells
}

close [open $report w]
puts [format "%-26s %8s %6s %-16s %s" class slack depth "Vt R/L/SL" "startpoint -> endpoint"]
set missing 0
foreach class $classes {
    lassign $class name from to
    set args [list -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $from]} { lappend args -from $from }
    if {[llength $to]} { lappend args -to $to }
    set path_ends [find_timing_paths {*}$args]
    if {![llength $path_ends]} {
        puts "classes: FAIL, class '$name' matches no path"
        incr missing
        continue
    }
    set path_end [lindex $path_ends 0]
    set cells [cells_of $path_end]
    set mix [dict create R 0 L 0 SL 0]
    foreach cell $cells {
        set master [get_property $cell ref_name]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr mix $vt }
    }
    # Depth counts the cells between the start and the end register
    set depth [expr {[llength $cells] - 1}]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    puts [format "%-26s %8.1f %6d %-16s %s -> %s" $name $slack $depth \
        "[dict get $mix R]/[dict get $mix L]/[dict get $mix SL]" $start $end]
    set handle [open $report a]
    puts $handle "\n==== $name"
    close $handle
    report_checks -path_delay max -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
        -fields {fanout cap slew} -digits 1 >> $report
}
if {$missing} { exit 1 }
