# Ports in shift mode

# Hold every pin to 30% of the scan_clk period
set inputs [get_ports {west_valid west_type west_last west_keep[*] west_data[*] east_ready rst_n scan_in[*]}]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 3000 $inputs

set outputs [get_ports {west_ready east_valid east_type east_data[*] scan_out[*]}]
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max 3000 $outputs
