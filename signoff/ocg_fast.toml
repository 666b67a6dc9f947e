include = ["signoff/ocg_fast.limits.toml", "signoff/ocg.bumps.toml"]
design = "designs/ocg_fast.json"

# the layout stage read, final unless a power estimate reads an earlier one
[vars]
stage = "final"

[files]
synth = "build/fast/flow/synth/ocg.v"
odb = "build/fast/flow/$stage/ocg.odb"
gds = "build/fast/flow/final/ocg.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["fast/constraints/func/ocg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/ocg.sdc"]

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
committed = "views/ocg_fast/ocg.lef"
built = "build/fast/views/fast/ocg.lef"

[[rebuilt]]
committed = "views/ocg_fast/ocg_*.lib"
built = "build/fast/views/fast/ocg_*.lib"

[[rebuilt]]
committed = "views/ocg_fast/ocg_*.sdc"
built = "build/fast/views/fast/ocg_*.sdc"
