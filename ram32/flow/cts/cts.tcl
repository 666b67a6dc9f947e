# Clock tree and post-tree repair, derivative on 256x32 memories
#
# The speed grade's tree script, with its port-register leaves and chain-end
# moves, in which both halves of a copy hang on one leaf: the ungated net that
# clocks their reader's clock gate, behind which the reader's word register sits.

set handle [open base/fast/flow/cts/cts.tcl]
set script [read $handle]
close $handle
set start [string first "# Hang each SRAM on the nearest leaf of the ungated tree" $script]
set end [string first "# Drive each SRAM clock pin from a buffer of its own" $script]
if {$start < 0 || $end < $start} {
    error "cts: the speed grade's tree script has no SRAM leaf section"
}

set copy_leaves {
# Hang both halves of each copy on their reader's gate leaf
foreach inst $srams {
    set gate [regsub $macro_half_pattern [$inst getName] $reader_gate_suffix]
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq "NULL"} {
        error "cts: [$inst getName] has no reader clock gate $gate"
    }
    set leaf [[$gate_inst findITerm $reader_gate_clock_pin] getNet]
    if {$leaf eq "NULL"} {
        error "cts: $gate has no clock"
    }
    [$inst findITerm $macro_clock_pin] connect $leaf
    puts "cts: [$inst getName] on [$leaf getName], the leaf of $gate"
}

}
eval [string replace $script $start [expr {$end - 1}] $copy_leaves]
