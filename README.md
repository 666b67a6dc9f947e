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

The final layout of revision A, drawn by `make pictures` from the rebuild of
commit 7e05c5d (RTL of commit 5c00f18). Placement-density and
routing-congestion maps of the same run are in `runs/images/`.

## Status

The RTL is frozen at commit 5c00f18, with the outline: die 228.096 x 114.480
um, core 223.776 x 110.160 um (see *Output coordinate generator
specification*, section RTL freeze). **The design is not signed off.** The
rebuild of revision A from a clean clone ended with `SIGNOFF FAIL ocg (not
signed off): 27 passed; failed: clocks`, because one spare flop's clock pin
has a slew of 92.9 ps at TT against 60 ps (*Third full sign-off run*). The
base of revision A is therefore not frozen yet. Revision B has been built on
that database by `make revb`, but its base-layer XOR shows 43 differences on
M1 and its sign-off run has not been made. Each open item stands in
`signoff/pending`.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Throughput, sustained workload | at least 850 records per 1000 cycles at `FIFO_DEPTH` 4 | 927 at 4, 930 at 8 | 930 at 8 (patched bench) | `make throughput`, sign-off `bench` |
| Tile latency | at most 14 cycles | 13 | 13 | bench `test=latency` |
| Setup at SS, 943 ps, 5% OCV | 0 | +3.1 ps | +3.2 ps (flow check) | sign-off run, commit 7e05c5d |
| Hold, both modes, every corner | 0 | +4.8 ps func FF, +3.5 ps shift FF | +3.9 ps (flow check) | sign-off run, commit 7e05c5d |
| Port registers against the mean | 47.2 ps | 46.2 ps at SS | not judged | sign-off `clocks` |
| Clock slew | 60 ps | **92.9 ps on one spare flop, fails** | not judged | sign-off `clocks` |
| Standard cells | about 48,000 | 49,411 synthesized | 50,086 synthesized | *Cell count by leaf FIFO depth* |
| Utilization | 52% at the outline | 52.0% at floorplan | same cells | `make floorplan` |
| SLVT share | at most 32% | 0.0% at placement | same cells | `make vt-check` |
| Static IR drop | at most 3% per rail | VDD 1.51%, VSS 1.48% at 89.2 mW | not judged | sign-off `ir` |
| Spare cells | 2 to 3%, every cell within 20 um | 2.73%, 115 groups of 1.75 um | 37 gates used (27 and 10) | `make spare-check`, `make revb-gates` |
| Scan | eight chains within one flop | 1,099 to 1,100 flops, shift passes | **shift gives 18 wrong bits** | `make scan-shift`, `make revb-scan` |
| Coverage | 90% of lines and branches | 99.7%, 99.7% | 99.7%, 99.7% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, one survivor argued | 30 of 30 | sign-off `mutants` |
| DRC, LVS | no class beyond a stock block's | pass | not judged | sign-off `drc`, `lvs` |
| Base-layer XOR | zero differences through M1 | not applicable | **43 on M1, 0 below** | `make revb-xor` |
| Keep-stage reserve | at least 60 ps at SS | +89.6 ps | +21.6 ps after both changes | `make revb-reserve` |

Figures rest on the SRAM's typical-only Liberty view where a path passes
through it, so they are estimates. The sign-off drop check adds the
specification's 4 mW to each SRAM's own Liberty power, so the drop is judged
at about 7 mW a macro. `.ci/run` from a clean clone at commit 0069b85 passed
with an empty home folder in 15.4 minutes (global placement 11.3 minutes on
10 threads).

### Known weaknesses

- One spare flop is clocked from a leaf 40 um away, which breaks the clock
  slew limit. The far spare flops need a leaf of their own in revision A.
- Revision B's reroute still changes M1 (43 slivers of VIA12 landing pads),
  although every VIA12 is held inside its M1 pin in both revisions, and the
  shift simulation of its netlist fails. Neither was diagnosed yet.
- The port-register skew stands 1 ps inside its limit after the rebuild.
- One mutant survives, `u_loader.load_slot` in the first-word logic. It is
  argued to change no output (*Output coordinate generator verification*),
  and the tool's proof stays undecided.
- Inside a scan strip that reaches past a macro, some scan nets between
  neighbouring flops cross it (up to 46 um).
- The RTL repeats code in the two input FIFOs of `ocg_merge_node` and in the
  bound function of the loader and the reader, and stays as frozen.
- The SRAMs are streamed as outline-only black boxes, so the DRC deck sees no
  metal of their own.
- The ECO route stops on DRT-1231 with no retry. A planted case shows that it
  can occur (*ECO branches on planted cases*).
- The drc check runs on 56 of the die's 276 windows, drawn by the tool.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls:

```sh
make ci
```

It runs the model's unit tests, the four-state reset simulation, the
throughput run at four FIFO entries and `signoff run signoff/ocg.toml --only
lock,design,bench,coverage,mutants`, and in parallel the flow through global
placement and the scan chains with its gates, the IR estimate, and the plan,
spare and Vt checks and `signoff run --early` on that database.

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
| `make throughput` | the workload run at `FIFO_DEPTH` 4 on the unchanged RTL |
| `make pictures` | the layout, density and congestion pictures of the final run |
| `make views` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC by mode of each revision |
| `make revb-src`, `make revb-synth` | the revision B sources with the patches in `eco/` applied, and their synthesis |
| `make revb`, `make revb-checks` | revision B from revision A's final database, and its XOR, gate, scan and reserve checks |
| `make signoff` | revision A to GDS with its own checks and sign-off run, then revision B with its own (`signoff-a`, `signoff-b`; `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`) |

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
| `eco/` | revision B: the patches of each change, the change scripts on OpenDB and the gate lists |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration guide, verification plan and design review |
| `runs/` | the run table and records |
