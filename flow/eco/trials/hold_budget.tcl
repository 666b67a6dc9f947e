# Hold repair on a cut area budget

# Pass a utilization ceiling under the design's own to every hold repair. Repair
# then stops at once (RSZ-0050) with every hold endpoint under the margin left,
# and the delay-buffer loop of flow/eco/repair.tcl must take them.
rename repair_timing repair_timing_unlimited
proc repair_timing {args} {
    if {"-hold" ni $args} {
        return [repair_timing_unlimited {*}$args]
    }
    puts "eco: hold repair held to $::env(HOLD_MAX_UTILIZATION)% utilization"
    if {[catch {repair_timing_unlimited {*}$args -max_utilization $::env(HOLD_MAX_UTILIZATION)} message]} {
        puts "eco: hold repair stopped: $message"
    }
}

source flow/eco/repair.tcl
