# Reset, 1.25 GHz speed grade

# Give rst_n an arrival so that its bound below is timed
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asynchronous, and in this mode only the first stage of ocg_sync samples it. Bound the path to one
# period instead of timing it to a clock edge, and drop the hold check, which the synchronizer makes moot.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
