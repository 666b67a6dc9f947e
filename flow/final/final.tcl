# Fill, checks and final views

set stage_input build/flow/eco/ocg.odb
set clock_tree_built 1
set skip_reserve 1
source flow/cts/load.tcl
source flow/settings/final.tcl
source flow/cts/report.tcl
source flow/final/clock_report.tcl
source flow/place/checks.tcl
set reports build/flow/final
set block [ord::get_db_block]

# Fill every row
filler_placement $fill_cells
check_placement -verbose

# Fail on a row with an empty site
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] 0]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $segments $y]} { continue }
    set updated {}
    foreach segment [dict get $segments $y] {
        lassign $segment low high filled
        if {[$box xMin] >= $low && [$box xMax] <= $high} {
            incr filled [expr {[$box xMax] - [$box xMin]}]
        }
        lappend updated [list $low $high $filled]
    }
    dict set segments $y $updated
}
set gaps 0
dict for {y row_segments} $segments {
    foreach segment $row_segments {
        lassign $segment low high filled
        if {$filled != $high - $low} { incr gaps }
    }
}
if {$gaps} {
    error "final: $gaps row segments are not filled"
}
puts "final: every row is filled"

# Connect and check the supplies
global_connect
check_supplies

# Check antennas
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "final: $antennas antenna violations"

# Write the views before extraction
write_db $reports/ocg.odb
write_def $reports/ocg.def
write_verilog $reports/ocg.v

# Time the extracted layout at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/ocg.spef
read_spef -corner slow $reports/ocg.spef
read_spef -corner fast $reports/ocg.spef
report_stage_timing final $reports
set failures [report_clock_arrivals core_clk $reports/clock.rpt]
if {$failures} {
    puts "final: port registers are off the mean arrival at $failures corners, see $reports/clock.rpt"
}
