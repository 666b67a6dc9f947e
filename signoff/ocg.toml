include = "signoff/ocg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ocg.v"
odb = "build/flow/final/ocg.odb"
gds = "build/flow/final/ocg.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func/ocg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/ocg.sdc"]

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
