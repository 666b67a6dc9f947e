# Clock arrivals on the final extraction

source flow/settings/eco.tcl
set corners {slow fast}
set stage_input [dict get $timed_databases $stage]
set spef [dict get $timed_parasitics $stage]
source flow/eco/load.tcl
source flow/final/clock_report.tcl

# Search the arrivals, which the report reads from the timing graph
sta::worst_slack -max

# Report insertion, skew and the port registers at both corners
set failures [report_clock_arrivals core_clk $reports/clock.rpt]
if {$failures} {
    puts "final: port registers are off the mean arrival at $failures corners, see $reports/clock.rpt"
}
