# Timing after routing at one corner in one mode

source flow/settings/eco.tcl
set corners [list $::env(CORNER)]
set stage_input [dict get $timed_databases $stage]
set spef [dict get $timed_parasitics $stage]
source flow/eco/load.tcl
set corner $::env(CORNER)

# Report the worst paths
set name $reports/timing_${mode}_$corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${name}_hold.rpt

# Fail on a setup or hold miss
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set line [format "%s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $mode $corner \
    $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
puts "timing: $stage $line"
set handle [open $name.rpt w]
puts $handle $line
close $handle
if {$setup < 0 || $hold < 0} {
    error "$stage: $mode misses timing at $corner, see ${name}_setup.rpt and ${name}_hold.rpt"
}
