# Scan pins in functional mode

# Time the scan pins to the same 30% share of the period as in shift mode, so that no chain end is left unclocked
# once the chains are stitched.
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 283 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 283 [get_ports {scan_out[*]}]
