# West interface

# Inputs from the abutted voxelizer
set west_inputs [get_ports {west_valid west_type west_last west_keep[*] west_data[*]}]
set_input_delay {*}$outside -min 0 $west_inputs
set_input_delay {*}$outside -max 380 $west_inputs

# Ready back to the voxelizer
set_output_delay {*}$outside -min 0 [get_ports west_ready]
set_output_delay {*}$outside -max 380 [get_ports west_ready]
