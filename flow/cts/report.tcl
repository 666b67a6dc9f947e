# Stage timing reports

# Write setup at the slow corner, hold at the fast one, and the summary line
proc report_stage_timing {stage reports} {
    global report_path_count
    report_checks -path_delay max -scenes slow -group_path_count $report_path_count \
        -fields {slew cap fanout} -digits 1 > $reports/timing_worst.rpt
    report_checks -path_delay min -scenes fast -group_path_count $report_path_count \
        -fields {slew cap fanout} -digits 1 > $reports/timing_hold.rpt
    report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 > $reports/timing_hold_slow.rpt
    report_clock_skew -scenes slow -digits 1 > $reports/clock_skew.rpt
    report_clock_skew -hold -scenes fast -digits 1 >> $reports/clock_skew.rpt

    set wns [sta::worst_slack -corner slow -max]
    set tns [sta::total_negative_slack -corner slow -max]
    set hold [sta::worst_slack -corner fast -min]
    set hold_slow [sta::worst_slack -corner slow -min]
    set setup_fast [sta::worst_slack -corner fast -max]
    puts [format "timing: %s setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF (%.1f at SS)" \
        $stage $wns $tns $hold $hold_slow]
    set handle [open $reports/timing.rpt w]
    puts $handle [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\nhold_slow_ps %.1f\nsetup_fast_ps %.1f" \
        $wns $tns $hold $hold_slow $setup_fast]
    close $handle
    report_design_area
}
