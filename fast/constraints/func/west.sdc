# West interface, 1.25 GHz speed grade
# The voxelizer keeps revision A's share of the cycle: 322 ps of 800, as 380 of 943.

# Inputs from the abutted voxelizer
set west_inputs [get_ports {west_valid west_type west_last west_keep[*] west_data[*]}]
set_input_delay {*}$outside -min 0 $west_inputs
set_input_delay {*}$outside -max 322 $west_inputs

# Ready back to the voxelizer
set_output_delay {*}$outside -min 0 [get_ports west_ready]
set_output_delay {*}$outside -max 322 [get_ports west_ready]
