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

# Keep the port tap that measured best
# The tap search moves the port leaves' driver until the predicted and measured
# arrivals agree, for at most four rounds, and keeps the last tap tried. On
# trial 11's tree it measured the west port registers at +12.3 to +26.9 ps from
# the mean on one tap, then stopped on another at +41.3 to +55.9 ps, past the
# 47.2 ps limit. The driver goes back to the tap with the smallest error.
set port_changes {
{    set tap ""
} {    set tap ""
    set kept_net ""
}
{        set stage_delay [expr {$error + $mean + [lindex $aim 1] - $arrival}]
} {        set stage_delay [expr {$error + $mean + [lindex $aim 1] - $arrival}]
        if {$kept_net eq "" || abs($error) < $kept_error} {
            set kept_net $net
            set kept_error [expr {abs($error)}]
        }
}
{    # Size the driver for the aim
} {    if {$kept_net ne "" && [$driver_input getNet] ne $kept_net} {
        $driver_input disconnect
        $driver_input connect $kept_net
        lassign [port_side_error $side_flops $aim] error low high mean
        puts [format "cts: %s port registers back on %s, %+.1f to %+.1f ps from the mean" \
            $side [$kept_net getName] $low $high]
    }

    # Size the driver for the aim
}
}

# Let a chain end move to a port leaf
# The chain-end move skipped the port leaves. A port leaf's trunk clocks no
# register, so only the leaves themselves become candidates.
lappend port_changes {    if {[$net getSigType] ne "CLOCK" || [string match port_clock_* [$net getName]]} { continue }
} {    if {[$net getSigType] ne "CLOCK"} { continue }
}

# Split the loader's far leaf
# The loader's gated leaf spread eight flops over 75 um of the band, at 56.0 ps
# of routed clock slew at TT against 60. Only leaf nets are split, because a
# split on a root delay net put chain 1's first flop 77.8 ps after the mean.
set split_code {
set script [string replace $script $start [expr {$end - 1}] $copy_leaves]
foreach {old new} $port_changes {
    set at [string first $old $script]
    if {$at < 0 || [string first $old $script [expr {$at + 1}]] >= 0} {
        error "cts: the speed grade's tree script has no single line [string trim $old]"
    }
    set script [string replace $script $at [expr {$at + [string length $old] - 1}] $new]
}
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
