# East interface, 1.25 GHz speed grade
# The kernel-map builder keeps revision A's share of the cycle: 399 ps of 800, as 470 of 943.

# Records to the kernel-map builder
set east_outputs [get_ports {east_valid east_type east_data[*]}]
set_output_delay {*}$outside -min 0 $east_outputs
set_output_delay {*}$outside -max 399 $east_outputs

# Ready from the kernel-map builder
set_input_delay {*}$outside -min 0 [get_ports east_ready]
set_input_delay {*}$outside -max 399 [get_ports east_ready]
