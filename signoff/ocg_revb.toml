include = ["signoff/ocg.limits.toml", "signoff/ocg.bumps.toml"]
design = "designs/ocg_revb.json"

[files]
synth = "build/revb/synth/ocg_spares.v"
odb = "build/revb/flow/final/ocg.odb"
gds = "build/revb/flow/final/ocg.gds"

# metal-only change: everything through M1 stays as revision A's signed-off layout
[frozen]
start = "build/flow/final/ocg.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V0", "M1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func/ocg.sdc"]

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
committed = "views/ocg_revb/ocg.lef"
built = "build/views/b/ocg.lef"

[[rebuilt]]
committed = "views/ocg_revb/ocg_*.lib"
built = "build/views/b/ocg_*.lib"

[[rebuilt]]
committed = "views/ocg_revb/ocg_*.sdc"
built = "build/views/b/ocg_*.sdc"
