# Mawenzi output coordinate generator

`ocg` is the sparse-convolution output coordinate generator of the Mawenzi
lidar perception accelerator. It takes sorted tiles of voxel keys on its west
port, writes each tile into nine SRAM copies, reads them back through nine
stream readers (one per (dz, dy) kernel offset pair), merges the candidates in
a tree of eight compare-select nodes so that every output coordinate appears
once with its 27-bit kernel-offset mask, drops those outside the tile's core
region and numbers the rest with dense 20-bit output slots on the east port.
The chip carries four instances. It is one flat block in ASAP7 at 1.06 GHz
(943 ps), about 49,000 standard cells and nine `fakeram_256x64` macros, with a
metal-only revision B to follow.

![Routed ocg](doc/images/ocg_routed.png)

The routed design, drawn by `flow/final/picture.py` from the GDS of
`make final` at commit 1ba2835 (RTL of commit 5c00f18).

## Status

The RTL is frozen at commit 5c00f18, with the outline: die 228.096 x 114.480
um, core 223.776 x 110.160 um (see *Output coordinate generator
specification*, section RTL freeze). The design is signed off: `make signoff`
at commit 1ba2835 ended with `SIGNOFF PASS ocg: 28 passed` (*Second full
sign-off run*), with the own checks passing on the final database and the
figures recorded in `runs/signoff.csv`. Nothing stands in `signoff/pending`.
Revision B has a trial of change 1 on the placed database only, and its own
sign-off configuration is not written yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 850 records per 1000 cycles | 930 at `FIFO_DEPTH` 8 (927 at 4) | bench `test=workload`, RTL 5c00f18 |
| Tile latency | at most 14 cycles | 13 | bench `test=latency`, RTL 5c00f18 |
| Setup at SS, 943 ps, 5% OCV | 0 | +7.0 ps routed, after the timing ECO | sign-off run, commit 1ba2835 |
| Hold, both modes, every corner | 0 | +5.0 ps at FF in both modes, +11.1 ps at SS in shift | sign-off run, commit 1ba2835 |
| Port registers against the mean arrival | 5% of the period or 30 ps | 28.7 ps at SS (limit 47.2 ps) | sign-off `clocks`, `make final` |
| Clock insertion and skew | reported | 354 to 430 ps at SS, 76 ps skew; 195 to 255 ps at FF | `make final` (`build/flow/final/clock.rpt`) |
| Standard cells | about 48,000 | 49,361 synthesized at `FIFO_DEPTH` 8 | *Cell count by leaf FIFO depth* |
| Utilization at the outline | 52% | 52.0% at floorplan, 58% routed | `make final`, commit 1ba2835 |
| Outline | 2:1 | die 228.1 x 114.5 um, core 223.8 x 110.2 um, frozen | `make floorplan` |
| SLVT share | at most 32% | 0.3% of cells | `make vt-check DB=build/flow/final/ocg.odb` |
| Static IR drop | at most 3% per rail | VDD 1.18%, VSS 1.10% at 89.2 mW | sign-off `ir`, commit 1ba2835 |
| Spare cells | 2 to 3% of cell area, every cell within 20 um | 2.53% in 115 groups, farthest 16.4 um | `make spare-check DB=build/flow/final/ocg.odb` |
| Scan | eight chains balanced within one flop | 1,099 to 1,100 flops, shift simulation passes | `make scan-shift DB=build/flow/final/ocg.odb` |
| Coverage | 90% of lines and branches | 97.9% lines, 98.6% branches | sign-off `coverage` |
| Mutants | 26 of 30 general, 14 of 20 control | 29 of 30, one survivor | sign-off `mutants` |
| DRC, LVS | no class beyond a stock block's | LVS passes; no DRC marker beyond the stock classes | sign-off run, commit 1ba2835 |
| Revision B keep-stage reserve | at least 60 ps at SS | +71.3 ps with change 1 (+115.2 ps before) | *Trial ECO of revision B change 1*, placement of bb3533b |

The SRAM has only a typical Liberty view, so paths through it are estimates.
The sign-off drop check adds the specification's 4 mW to each SRAM's own
Liberty power (about 3.0 mW on the workload), so the drop is judged at 7 mW a
macro, more than the 4 mW that the specification asks for. The flow's own
timing reports hold the slot assigner's keep stage 60 ps inside the period,
which the sign-off constraints do not. `.ci/run` from a clean clone at commit
efd1b70 passed with an empty home folder in 30 minutes, over the 20-minute
aim, and placement takes most of it.

### Known weaknesses

These were found by the project's own checks or by reading the results, and
are not yet fixed.

- One mutant survives, `u_loader.load_slot` stuck at 0 in the first-word
  logic. It is reasoned to change no output (*Output coordinate generator verification*), but the
  tool's proof stays undecided.
- In 16 spare groups, up to nine cells lie 24 to 41 um along the row from
  their tie cell (*Spare, Vt and scan shift checks*).
- The MAJx2 cells for change 1 are stocked two to a group in the 31 groups
  near the slot assigner, not eight in two groups as first planned.
- `scan_out[2]`, `scan_out[3]` and `scan_out[5]` sit under the south SRAMs.
- The two input FIFOs of `ocg_merge_node` and the bound function of the
  loader and the reader repeat the same code, and so do the stimulus readers
  of the two testbenches and the wire settings of `flow/cts/load.tcl` and
  `flow/eco/load.tcl`.
- The bench measures throughput at the default `FIFO_DEPTH` of 8, since a
  bench may not override parameters. The figure of 927 at depth 4 comes from
  a copy of the RTL with the default changed.
- The SRAMs are streamed as outline-only black boxes, so the DRC deck sees no
  metal of their own, and a spacing fault between a routed wire and an SRAM
  rail inside the macro would go unseen. The LEF abstract puts a signal pin
  24 nm from a supply rail, which the deck marks when the abstract is streamed.
- `make final` reads the constraints before its extraction and loads both
  corners at once, so its setup figure for the west port paths (-2.7 ps on
  `west_data[55]`) differs from the sign-off run and from the ECO stage's own
  per-corner check (+7.0 ps), which match each other.
- The ECO stage's buffer loop for hold endpoints that repair leaves, and its
  handling of unreachable pins (DRT-1231), were not exercised in the runs
  above.
- The drc check runs on 56 of the die's 276 windows, drawn by the tool.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls:

```sh
make ci
```

It runs the model's unit tests, the four-state reset simulation and
`signoff run signoff/ocg.toml --only lock,design,bench,coverage,mutants`, and in
parallel the flow through placement with its gates, the plan check and
`signoff run --early` on the placed database.

| Command | Result |
|---|---|
| `make synth` | `build/flow/synth/ocg.v`, cell counts in `ocg.count.txt` |
| `make synth-timing` | timing of the synthesized netlist at SS |
| `make floorplan`, `make place` | databases in `build/flow/<stage>/ocg.odb` |
| `make plan-check` | the placed design against the floorplan and scan plan |
| `make spare-check`, `make vt-check`, `make scan-shift` | the project's own spare, Vt and scan checks (`DB=` selects the stage) |
| `make cts`, `make route` | clock tree and routing |
| `make eco` | the timing ECO on the routed database, each mode repaired and timed at each corner |
| `make final` | fill, views and GDS |
| `make eco-trial` | the revision B change 1 trial on a copy of the placed database |
| `make signoff` | every stage to GDS, the own checks on the final database, then the full sign-off run (`SIGNOFF_ARGS=--record` records its figures in `runs/signoff.csv`) |

Each stage restarts only when the content of its inputs changes. `THREADS`
(default 4) fixes the thread count so that runs repeat exactly.
`FIFO_DEPTH` (default 8) is the only sizing parameter.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` has the simulation models of the SRAM and the kit cells instantiated in the RTL |
| `tb/`, `tests/` | the top-level testbench, the case files written by `model/gen_cases.py`, the model's unit tests and the four-state check |
| `model/` | the Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/` | synthesis, floorplan, power grid, placement, scan and spare scripts, settings by stage, the plan check |
| `eco/` | revision B change 1: RTL patch, gate list and trial script |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, verification plan and design review |
| `runs/` | the run table and records |
