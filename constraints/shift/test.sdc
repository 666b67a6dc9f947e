# Test pins in shift mode

# Hold scan_mode high so that the clock mux passes scan_clk and ocg_sync is bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Hold scan_en high so that every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
