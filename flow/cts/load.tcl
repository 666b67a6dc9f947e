# Load a database at both corners

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
source $platform_dir/liberty_suppressions.tcl

# Read the slow and fast views
# The kit's fast RVT SIMPLE view is a later release whose XOR and XNOR arcs are split
# differently from the slow view. Its warnings name no constraint, but they would
# stop the make step that looks for "not found", so they are silenced.
suppress_message STA 1111
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $stage_input

# Set wire parasitics and routing layers
source flow/cts/wires.tcl

# Read the constraints once the tree is built
# Port delays then count from the register nearest the mean arrival at each corner.
if {$clock_tree_built} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    source flow/settings/reserve.tcl
}
