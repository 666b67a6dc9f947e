# Detailed routing of the repaired nets

source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
source flow/settings/eco.tcl
set reports $flow_dir/eco

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $reports/2_shift.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the wires off the nets named by an earlier pass
set unroute_file $reports/unroute.txt
if {[file exists $unroute_file]} {
    set handle [open $unroute_file]
    foreach name [split [string trim [read $handle]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: net $name of $unroute_file is not in the database" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "eco: $name routed again from scratch"
    }
    close $handle
}

# Route every net without wires
# The router can stop on a pin left without access (DRT-1231), on a routed net that
# the repair did not touch. That net's name is kept, and the make rule runs the route
# again in a new session with its wires taken off, because a second route in the
# same session after the stop left 98 markers that it did not clear.
set failed [catch {
    tee -variable output [list detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log \
        -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1 \
        -via_in_pin_bottom_layer $via_in_pin_layer -via_in_pin_top_layer $via_in_pin_layer]
} message]
if {$failed} {
    set names {}
    foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $output] {
        if {![regexp {Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name]} { continue }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} { continue }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL"} { lappend names [$net getName] }
    }
    if {![llength $names]} { error "eco: detailed routing stopped: $message" }
    set handle [open $unroute_file a]
    foreach name [lsort -unique $names] {
        puts $handle $name
        puts "eco: DRT-1231 on net $name, which the next pass routes from scratch"
    }
    close $handle
    error "eco: detailed routing stopped on DRT-1231"
}

# Count what is left
set antennas [check_antennas -report_file $reports/antenna.rpt]
set markers 0
if {[file exists $reports/drc.rpt]} {
    set handle [open $reports/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set routed [design_is_routed -verbose]
puts "eco: $markers DRC markers and $antennas antenna violations after detailed routing"
write_db $reports/3_route.odb

# Extract the routed database for the timing checks
# Extraction rewrites the wires in memory, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/3_route.spef

if {$markers || $antennas} {
    error "eco: $markers DRC markers and $antennas antenna violations remain, see $reports"
}
if {!$routed} {
    error "eco: some nets are not routed"
}
