# Clock tree and post-tree repair, derivative on 256x32 memories
#
# The speed grade's tree script, with its port-register leaves and chain-end
# moves, in which both halves of a copy hang on one leaf of the ungated tree.

set handle [open base/fast/flow/cts/cts.tcl]
set script [read $handle]
close $handle
set start [string first "# Hang each SRAM on the nearest leaf of the ungated tree" $script]
set end [string first "# Drive each SRAM clock pin from a buffer of its own" $script]
if {$start < 0 || $end < $start} {
    error "cts: the speed grade's tree script has no SRAM leaf section"
}

set copy_leaves {
# Hang both halves of each copy on one leaf
# The leaf is the ungated one nearest the midpoint of the two clock pins, which
# lies in the channel with the copy's reader, so both halves of a word launch
# together and near the reader's registers.
set leaves [tree_leaves [$block findNet $macro_clock_net]]
set copies {}
foreach inst $srams {
    dict lappend copies [regsub $macro_half_pattern [$inst getName] {}] $inst
}
dict for {copy halves} $copies {
    set sum_x 0
    set sum_y 0
    foreach inst $halves {
        lassign [[$inst findITerm $macro_clock_pin] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $halves]}]
    set y [expr {$sum_y / [llength $halves]}]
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
    foreach inst $halves {
        [$inst findITerm $macro_clock_pin] connect $best
    }
    puts [format "cts: %s halves on %s, %.1f um from the pins' midpoint" $copy [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

}
eval [string replace $script $start [expr {$end - 1}] $copy_leaves]
