# Pin without access on a copy of the repaired database

source flow/settings/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(FLOW)/eco/2_shift.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Cover one input pin with M1 and M2 obstructions
set iterm [[$block findInst $::env(ACCESS_INST)] findITerm $::env(ACCESS_PIN)]
set box [$iterm getBBox]
foreach layer {M1 M2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] - 40}] [expr {[$box yMin] - 40}] [expr {[$box xMax] + 40}] [expr {[$box yMax] + 40}]
}
puts "eco: $::env(ACCESS_INST)/$::env(ACCESS_PIN) of net [[$iterm getNet] getName] covered on M1 and M2"

# Take the wires off the nets that a retry would unroute
if {[info exists ::env(ACCESS_UNROUTE)]} {
    foreach name $::env(ACCESS_UNROUTE) {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        puts "eco: $name loses its wires"
    }
}
write_db $::env(FLOW)/eco/2_shift.odb
