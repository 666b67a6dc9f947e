# Wire parasitics and routing layers after the tree

source $platform_dir/setRC.tcl
foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
