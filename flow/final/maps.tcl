# Placement density and routing congestion maps

source flow/settings/common.tcl
source flow/settings/route.tcl
set width 1600

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(SOURCE)
set block [ord::get_db_block]

# Remove the fill in memory
# The density map counts every instance, and fill covers each row. The database
# is not written back.
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "picture: $fill fill cells left out"

# Draw the placement density on a 5 um grid
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement ShowLegend 1
save_image -width $width -display_option {* false} -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} -display_option {{Heat Maps/Placement Density} true} \
    $::env(DENSITY)
puts "picture: wrote $::env(DENSITY)"

# Build the router's grid with the route stage's settings, and draw the congestion
# Every net keeps its detailed wires, which the global router counts as taken
# tracks and does not route again, so the map shows the share of each tile's
# tracks that the final wires and blockages take.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose
gui::set_heatmap Routing ShowLegend 1
save_image -width $width -display_option {* false} -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(CONGESTION)
puts "picture: wrote $::env(CONGESTION)"
