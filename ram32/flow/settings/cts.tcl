# Clock tree settings, derivative on 256x32 memories

# Take the speed grade's port-register leaves and chain-end moves, on revision
# A's LVT tree buffers
source base/fast/flow/settings/cts.tcl
set fast_libs [string map {fakeram_256x64 fakeram7_256x32} $fast_libs]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set port_leaf_buffer BUFx12_ASAP7_75t_L
set port_leaf_drivers [string map {_SL _L} $port_leaf_drivers]

# SRAM clock pins
set macro_reader_map {u_sram.u_ram_low u_reader. u_sram.u_ram_high u_reader.}
set macro_half_pattern {\.u_sram\.u_ram_(low|high)$}
