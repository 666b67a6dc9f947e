# Global placement

set place_input build/flow/place/2_spares.odb
source flow/place/load.tcl
source flow/place/checks.tcl

check_macros
check_supplies

# Place timing-driven and routability-driven
global_placement -timing_driven -routability_driven -density $place_density

# Move the z-range registers beside the slot assigner
# The input filter reads them too, but revision B compares each record's z with them
# one cycle ahead of the keep stage, where a wire from the west would cost about 95 ps.
set block [ord::get_db_block]
set sum_x 0
set sum_y 0
set count 0
set z_range {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $z_range_pattern $name]} {
        lappend z_range $inst
    } elseif {[string match $z_range_near $name]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {!$count || ![llength $z_range]} {
    error "place: no cells match $z_range_pattern or $z_range_near"
}
foreach inst $z_range {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
puts "place: [llength $z_range] z-range registers moved to the slot assigner's centre"

write_db build/flow/place/3_global.odb
