# Placement gates

set place_input build/flow/place/5_chains.odb
source flow/place/load.tcl
source flow/place/checks.tcl

# Check the stitched design before repair
check_macros
check_constraints build/flow/place/check_setup.rpt
