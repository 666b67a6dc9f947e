# Rows, taps and power grid

source flow/settings/common.tcl
source flow/settings/floorplan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db build/flow/floorplan/3_pins.odb

# Insert taps and cut the rows around the SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/floorplan/pdn.tcl

# Check every supply pin
global_connect
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "floorplan: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "floorplan: $unconnected supply pins are not connected"
}

write_db build/flow/floorplan/4_grid.odb
