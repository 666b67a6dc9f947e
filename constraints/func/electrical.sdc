# Port drivers and loads

# Drive every input, clocks too
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Load the west and north-south pins
set_load 4 [get_ports {west_ready scan_out[*]}]

# Load the east pins across the channel
set_load 12 [get_ports {east_valid east_type east_data[*]}]
