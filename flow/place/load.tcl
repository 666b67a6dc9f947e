# Load a placement database for timing

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $place_input

# Read routed parasitics ahead of the constraints
# Port delays count from the register nearest the mean clock arrival, which the
# constraints pick from the parasitics loaded when they are read.
if {[info exists ::routed_spef]} {
    read_spef $::routed_spef
}
read_sdc $::env(SDC)
source flow/settings/reserve.tcl

# Add on-chip variation
# The flow SDC may already carry these derates, and setting them again is harmless.
set_timing_derate -early [expr {1 - $timing_derate}]
set_timing_derate -late [expr {1 + $timing_derate}]

# Set wire parasitics and routing layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Connect supply pins of new cells
global_connect
