# East interface

# Records to the kernel-map builder
set east_outputs [get_ports {east_valid east_type east_data[*]}]
set_output_delay {*}$outside -min 0 $east_outputs
set_output_delay {*}$outside -max 470 $east_outputs

# Ready from the kernel-map builder
set_input_delay {*}$outside -min 0 [get_ports east_ready]
set_input_delay {*}$outside -max 470 [get_ports east_ready]
