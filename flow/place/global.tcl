# Global placement

set place_input build/flow/place/2_spares.odb
source flow/place/load.tcl
source flow/place/checks.tcl

check_macros
check_supplies

# Place timing-driven and routability-driven
global_placement -timing_driven -routability_driven -density $place_density

write_db build/flow/place/3_global.odb
