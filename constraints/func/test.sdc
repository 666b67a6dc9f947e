# Test pins in functional mode

# Hold scan_mode low so that the clock mux passes core_clk and ocg_sync is used.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low so that every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
