# Clock tree and post-tree repair, floorplan 2 of the 256x32-memory derivative
#
# The derivative's tree script with the low-power derivative's leaf split ahead
# of the legalization of the tree buffers.

set handle [open base/ram32/flow/cts/cts.tcl]
set ram32_script [read $handle]
close $handle
set run_line {eval [string replace $script $start [expr {$end - 1}] $copy_leaves]}
set run_at [string first $run_line $ram32_script]
if {$run_at < 0} {
    error "cts: the derivative's tree script has no closing eval"
}

# Split the loader's far leaf
# The loader's gated leaf spread eight flops over 75 um of the band, at 56.0 ps
# of routed clock slew at TT against 60. Only leaf nets are split, because a
# split on a root delay net put chain 1's first flop 77.8 ps after the mean.
set split_code {
set script [string replace $script $start [expr {$end - 1}] $copy_leaves]
set handle [open base/lp/flow/cts/cts.tcl]
set lp_script [read $handle]
close $handle
set split_start [string first "# Split leaves that reach far" $lp_script]
set split_end [string first "# Legalize the tree buffers" $lp_script]
set legalize [string first "# Legalize the tree buffers" $script]
set driver_test {$driver eq "NULL" ||}
if {$split_start < 0 || $split_end < $split_start || $legalize < 0
    || [string first $driver_test $lp_script $split_start] < 0} {
    error "cts: the low-power tree script has no leaf split before its legalization"
}
set split [string map [list $driver_test {![string match clknet_leaf_* [$net getName]] || $driver eq "NULL" ||}] \
    [string range $lp_script $split_start [expr {$split_end - 1}]]]
eval [string range $script 0 [expr {$legalize - 1}]]$split[string range $script $legalize end]
}
eval [string replace $ram32_script $run_at [expr {$run_at + [string length $run_line] - 1}] $split_code]
