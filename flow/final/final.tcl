# Fill, checks and final views

source flow/settings/common.tcl
source flow/settings/final.tcl
source flow/place/checks.tcl
set reports build/flow/final

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db build/flow/eco/ocg.odb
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

# Write the views and the cell area
write_db $reports/ocg.odb
write_def $reports/ocg.def
write_verilog $reports/ocg.v
report_design_area
set handle [open $reports/area.rpt w]
puts $handle [format "area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
close $handle

# Extract the filled layout for the timing sessions
# Extraction rewrites the wires in memory, so it follows the writes. Timing is
# left to flow/eco/check.tcl, which reads the constraints after this SPEF, one
# mode and one corner a session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/ocg.spef
