# On-chip variation, derivative on 256x32 memories

# Derate every cell and net 5% both ways
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM 10% both ways, because its Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
