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
`make final` on the RTL of commit 5c00f18 and the flow of the commit that adds
the routing stages.

## Status

The design is not signed off. The RTL, the testbench and the flow are complete
and at full size, and the first pass reached a routed GDS. Its full sign-off
run (runs/signoff_first.rst) passed 24 checks, among them bench, gatesim,
coverage, mutants, equiv, rtl, crossings, routing, clocks and lvs, and
failed on small setup and hold misses, port buffers, the static drop and one
DRC rule inside the SRAM abstracts. Each miss stands in `signoff/pending` with its planned fix.
Revision B has a trial of change 1 only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 850 records per 1000 cycles | 930 at `FIFO_DEPTH` 8 (927 at 4) | bench `test=workload`, RTL 5c00f18 |
| Tile latency | at most 14 cycles | 13 | bench `test=latency`, RTL 5c00f18 |
| Setup at SS, 943 ps, 5% OCV | 0 | -2.0 ps routed (+1.4 ps placed) | sign-off run, flow 8c5fac2 |
| Hold at FF, both modes | 0 | -2.4 ps in func; -114 ps at SS on `rst_n` in shift | sign-off run, flow 8c5fac2 |
| Port registers against the mean arrival | 5% of the period or 30 ps | 41 ps (limit 47 ps), passes | sign-off `clocks` |
| Standard cells | about 48,000 | 49,361 synthesized at `FIFO_DEPTH` 8 | runs/cell_count.rst |
| Utilization at the outline | 52% | 52.0% at floorplan, 58% routed | `make final`, flow 8c5fac2 |
| Outline | 2:1 | die 228.1 x 114.5 um, core 223.8 x 110.2 um | `make floorplan` |
| SLVT share | at most 32% | 0% placed, 0.3% after the tree | `make vt-check` (runs/own_checks.rst) |
| Static IR drop | at most 3% per rail | VDD 3.64%, VSS 3.10% at 89 mW | sign-off `ir`, flow 8c5fac2 |
| Spare cells | 2 to 3% of cell area, every cell within 20 um | 2.73% in 115 groups, farthest 16.0 um | `make spare-check` (runs/own_checks.rst) |
| Scan | eight chains balanced within one flop | 1,099 to 1,100 flops, shift simulation passes | `make scan-shift` |
| Coverage | 90% of lines and branches | passes | sign-off `coverage` |
| Mutants | 26 of 30 general, 14 of 20 control | passes, one survivor | sign-off `mutants` |
| DRC, LVS | no class beyond a stock block's | LVS passes; 40 markers of M4.S.2 | sign-off run, flow 8c5fac2 |
| Revision B keep-stage reserve | at least 60 ps at SS | +30.9 ps before the change, -64.4 ps with it | runs/eco_trial_change1.rst |

The SRAM has only a typical Liberty view, so paths through it are estimates.
The floorplan and IR figures before routing rest on an assumed logic power.
`.ci/run` from a clean clone at commit 5380be5 passed with an empty home
folder in about 22 minutes, a little over the 20-minute aim.

### Known weaknesses

These were found by the project's own checks or by reading the results, and
are not yet fixed.

- One mutant survives, `u_loader.load_slot` stuck at 0 in the first-word
  logic. It is reasoned to change no output (doc/verification.rst), but the
  tool's proof stays undecided.
- In 16 spare groups, up to nine cells lie 24 to 41 um along the row from
  their tie cell (runs/own_checks.rst).
- The MAJx2 cells for change 1 are stocked two to a group in the 29 groups
  near the slot assigner, not eight in two groups as first planned.
- `scan_out[2]`, `scan_out[3]` and `scan_out[5]` sit under the south SRAMs.
- The two input FIFOs of `ocg_merge_node` and the bound function of the
  loader and the reader repeat the same code, and so do the stimulus readers
  of the two testbenches.
- The bench measures throughput at the default `FIFO_DEPTH` of 8, since a
  bench may not override parameters. The figure of 927 at depth 4 comes from
  a copy of the RTL with the default changed.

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
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS |
| `make eco-trial` | the revision B change 1 trial on a copy of the placed database |
| `make signoff` | every stage to GDS, then the full sign-off run |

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
