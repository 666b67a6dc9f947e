# Output coordinate generator on 256x32 memories, limits from the specification
kind = "block"
kit = "asap7"

# size-check setting: twice the 48,000-cell estimate, because synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 4.0

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west edge, abutted voxelizer
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

# east edge, kernel-map builder across a channel
[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 12
against = "mean"

# clock, reset and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# every pin during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[goal]]
figure = "bench_records_per_kcycle"
min = 850

[[goal]]
figure = "bench_tile_latency_cycles"
max = 14

# the full instance's slot: revision A's die of 228.096 x 114.480 um
[[goal]]
figure = "die_area_um2"
min = 26112
max = 26113
