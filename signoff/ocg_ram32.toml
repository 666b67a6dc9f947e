include = ["signoff/ocg_ram32.limits.toml", "signoff/ocg.bumps.toml"]
design = "designs/ocg_ram32.json"

# the layout stage read, final unless a power estimate reads an earlier one
[vars]
stage = "final"

[files]
synth = "build/ram32/flow/synth/ocg.v"
odb = "build/ram32/flow/$stage/ocg.odb"
gds = "build/ram32/flow/final/ocg.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["ram32/rtl/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["ram32/constraints/func/ocg.sdc"]

[[mode]]
name = "shift"
sdc = ["ram32/constraints/shift/ocg.sdc"]

# scan ports in functional mode: the chains are stitched but idle, held to the same share as in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so in shift rst_n drives the control flops directly as a static test input"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "rst_n is asynchronous and is sampled only by the two-flop reset synchronizer"

# hand-off views against this level's own build
[[rebuilt]]
committed = "views/ocg_ram32/ocg.lef"
built = "build/ram32/views/ram32/ocg.lef"

[[rebuilt]]
committed = "views/ocg_ram32/ocg_*.lib"
built = "build/ram32/views/ram32/ocg_*.lib"

[[rebuilt]]
committed = "views/ocg_ram32/ocg_*.sdc"
built = "build/ram32/views/ram32/ocg_*.sdc"
