# Mawenzi output coordinate generator

`ocg` is the sparse-convolution output coordinate generator of the Mawenzi
lidar perception accelerator. It takes sorted tiles of voxel keys on its west
port, writes each tile into nine SRAM copies, reads them back through nine
stream readers (one per (dz, dy) kernel offset pair), merges the candidates in
a tree of eight compare-select nodes so that every output coordinate appears
once with its 27-bit kernel-offset mask, drops those outside the tile's core
region and numbers the rest with dense 20-bit output slots on the east port.
The chip carries four instances. It is one flat block in ASAP7 at 1.06 GHz
(943 ps), about 48,500 standard cells and nine `fakeram_256x64` macros, with a
metal-only revision B, a compact-outline and a low-power derivative, a
1.25 GHz speed grade, and a derivative on 256x32 memories.

![Routed ocg](doc/images/ocg_routed.png)

The final layout of revision A, drawn by the final stage of release 1.7's
build (commit c46e824). `make pictures` drew the placement-density and
routing-congestion maps in `runs/images/` from the same build.

## Status

**Release 1.7** is one `make signoff SIGNOFF_ARGS=--record THREADS=4
ROUTE_THREADS=8` from a clean clone at commit c46e824, which ran for 237
minutes (*Release 1.7*). Its sign-off verdicts:

```
SIGNOFF PASS ocg: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS ocg_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS ocg_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS ocg_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS ocg_ram32: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF OPEN ocg_revb_flag (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record
SIGNOFF OPEN ocg_revb (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record
```

Each configuration passed 29 checks. `rebuilt` held every committed view
under `views/` to the views that the release wrote. The command ended with
make's status 2, because the project's own plan check fails on `ocg_ram32`'s
readers (below). Every other own check of every level passed. `signoff run
--release` on the same build gave `SIGNOFF PASS` with 30 checks for `ocg`,
`ocg_compact`, `ocg_lp`, `ocg_fast` and `ocg_ram32`, and fails both
revision B configurations on their `frozen` rows, since a release run allows
no open row. Later commits change documents and the project's own tests, and
no input of a layout stage.

Release 1.7 is the first release of the RTL with the first-entry records
(commit b1bbc12, *First entry at once*). Each reader now starts at the key
that gives its first entry, because a tile's first record could leave 15
cycles after the last beat (16 in `ocg_fast`) against the limit of 14. `make
latency` measures at most 13 cycles in revision A, revision B, `ocg_lp` and
`ocg_ram32` and 14 in `ocg_fast`, over 425 tiles: the locked latency run, the tiles
that failed before, a search at the field bounds and tiles under sparse
offset enables. The leaf FIFO depth
that comes nearest 48,000 cells is now 7 for revision A and the derivatives
on its RTL (48,494 cells) and 4 for `ocg_fast` (46,805), and every outline
stayed as frozen.

`ocg_compact` is revision A's netlist on a die of 193.536 x 114.480 um
(22,156 um2, 15.2% smaller), with setup +2.7 ps at SS, hold +5.0 ps at FF
and port-register skew 42.3 ps (limit 47.2).

`ocg_lp` is the low-power derivative on the same outline, with its own RTL
revision: a clock gate on each SRAM on its chip enable, 43 register gates
and `FIFO_DEPTH` 4 (*Output coordinate generator specification*, section
Derivative: low power). On the workload it draws 58.20 mW against the goal
of 75.7 mW and the 88.13 mW of `ocg_compact`. Outside the macros it draws
15.24 mW against 25.11 mW (-39.3%). The SRAM part of the saving rests on the
kit's typical-only SRAM view, which charges the clock pin on every edge.
Setup is met by +10.3 ps at SS, hold by +0.5 ps at FF, and the port
registers lie within 38.9 ps of the mean.

`ocg_fast` is the full instance in a 1.25 GHz speed bin (`core_clk` at 800
ps), on revision A's die, pins and floorplan, with an RTL revision of its
own that registers each SRAM's read word once (tile latency 14 cycles) and
`FIFO_DEPTH` 4 (46,805 cells). The west and east budgets are 322 and 399 ps
(*Output coordinate generator integration*, section Speed grade). Setup is
met by +7.2 ps at SS, hold by +2.4 ps at FF in both modes, and the port
registers lie within 29.2 ps of the mean (limit 40). The fastest period at
which the routed design meets setup at SS is 792.8 ps. It draws 99.52 mW on
the workload, with 4.6% of its cells on SLVT and 708 hold buffers against
revision A's 2,467.

`ocg_ram32` is the full instance for a memory set whose macro is 256 words by
32 bits: each SRAM copy is two `fakeram7_256x32` on one address, eighteen
macros on revision A's die, bump plan and west and east pins, with an RTL
revision of its own in which only the SRAM wrapper changes (*Output
coordinate generator specification*, section Derivative: 256x32 memories).
Setup is met by +13.1 ps at SS, hold by +5.1 ps at FF, the port registers
lie within 35.5 ps of the mean, and the clock slew at TT is 27.9 ps. It
draws 151.70 mW on the workload (125.88 mW in the macros), with a drop of
1.40% on VDD and 1.41% on VSS. Its own plan check fails on the readers, which lie east of
their channels rather than in them and at their mouths as the plan asks, so
`make signoff-ram32`, and with it `make signoff`, ends with an error. Three
attempts at a second floorplan missed its gates, the best by 1.2 points of
the band's M2 (*Trials of the 256x32-memory derivative*, and below).

| Figure (release 1.7's build) | Revision A, 943 ps | `ocg_fast`, 800 ps |
|---|---|---|
| Setup, func, SS / TT / FF | +3.6 / +171.7 / +236.0 ps | +7.2 / +103.1 / +135.8 ps |
| Setup, shift, SS / TT / FF | +6,024 / +6,305 / +6,467 ps | +6,125 / +6,362 / +6,485 ps |
| Hold, func, SS / TT / FF | +11.1 / +7.7 / +2.2 ps | +28.7 / +15.4 / +3.6 ps |
| Hold, shift, SS / TT / FF | +11.1 / +7.7 / +2.2 ps | +28.7 / +12.2 / +2.4 ps |
| Worst path at SS | `u_west_if.entry0[33]` to `u_config.tile_above[21]` | reader 5's `current_slot` to its `y_below[10]` |
| Fastest period, setup at SS | 939.4 ps | 792.8 ps |
| Worst path by class, routed | west compare +17.0, SRAM read +7.6, reader word buffer +7.6, candidates +25.9, leaf heads to level 2 +14.6, level 1 loop +41.4, level 2 loop +7.7, level 2 to 3 +7.1, level 3 loop +44.2, level 3 to root +73.1, root loop +67.2, root to slot assigner +134.3, slot keep +134.3, slot increment +166.1, loader +21.0, gate enables +18.9 ps | west compare +79.6, SRAM read +333.8, reader word buffer +16.8, candidates +13.2, leaf heads to level 2 +14.3, level 1 loop +11.4, level 2 loop +14.9, level 2 to 3 +13.7, level 3 loop +21.8, level 3 to root +22.5, root loop +62.2, root to slot assigner +50.7, slot keep +35.4, slot increment +44.1, loader +12.6, gate enables +26.4 ps |
| West inputs at placement, ideal clocks | not run | +85.7 ps (at least 15) |
| Port registers from the mean at SS | 35.8 ps (limit 47.2) | 29.2 ps (limit 40) |
| Clock slew at TT | 36.1 ps | 32.3 ps |
| Insertion at SS, at FF | 344.8 to 487.7, 187.7 to 280.1 ps | 326.0 to 453.0, 192.2 to 277.9 ps |
| Cells synthesized, final; flops | 48,494, 54,053; 8,491 | 46,805, 52,913; 8,104 |
| Clock buffers, hold buffers | 1,767, 2,467 | 1,625, 708 |
| Vt by cells, by area (RVT/LVT/SLVT) | 79.8/19.6/0.6%, 55.2/44.4/0.4% | 74.5/20.9/4.6%, 51.2/43.9/4.8% |
| Leakage at TT, block and standard cells | 1.195 mW, 35.0 uW | 1.238 mW, 77.6 uW |
| Power on the workload | 88.60 mW | 99.52 mW |
| IR drop, VDD and VSS | 1.17%, 1.06% | 1.23%, 1.11% |
| Utilization planned, placed, final | 52.0, 55.3, 57.7% | 50.9, 54.8, 56.7% |
| Band at global route, hottest M2 and M3 window | 87.3%, 80.4% | 89.4%, 81.7% |
| Spare groups, area, farthest cell | 102, 2.27%, 14.1 um | 102, 2.35%, 14.5 um |
| Chain lengths | 1,074 to 1,075 | 1,025 to 1,026 |
| Wire length | 371,885 um | 378,799 um |
| DRC beyond a stock block | 0 | 0 |
| Endpoints under 20 ps at SS; median | 48; 502.9 ps | 102; 374.7 ps |
| Throughput at depth 4, bench; tile latency | 927, 929 (depth 7); 13 | 915, 915 (depth 4); 14 |

| Figure (release 1.7's build) | Revision A | `ocg_ram32` |
|---|---|---|
| Setup, func, SS / TT / FF | +3.6 / +171.7 / +236.0 ps | +13.1 / +158.6 / +220.8 ps |
| Hold, func and shift, SS / TT / FF | +11.1 / +7.7 / +2.2 ps | +24.8 / +14.2 / +5.1 ps |
| Worst path at SS | `u_west_if.entry0[33]` to `u_config.tile_above[21]` | `u_loader.slot_ready[0]` to reader 5's `reads_left` |
| Worst hold path at FF | reader 6's `starve_held` to the loader's scan input | reader 6's `next_word[3]` to its high half's `addr_in[3]` |
| West inputs at placement, ideal clocks; routed class | not run; +17.0 ps | +66.0 ps; +22.5 ps |
| Port registers from the mean at SS | 35.8 ps | 35.5 ps |
| Insertion at SS, at FF | 344.8 to 487.7, 187.7 to 280.1 ps | 339.4 to 462.7, 190.5 to 267.0 ps |
| Cells final; clock and hold buffers | 54,053; 1,767, 2,467 | 53,191; 1,771, 815 |
| Power on the workload, macros and rest | 88.60 mW, 63.01 and 25.59 mW | 151.70 mW, 125.88 and 25.82 mW |
| Band at global route, hottest M2 / M3 / M4 / M5 / M6 / M7 window | 87.3 / 80.4 / 85.4 / 53.8 / 92.9 / 63.6% | 87.1 / 76.0 / 84.9 / 54.9 / 91.4 / 63.6% |
| Write bus guide length in the band | not read | 14.9% of 34,160 um |
| Wire length | 371,885 um | 383,178 um |

`make figures-a`, `make figures-fast` and `make figures-ram32` read both
tables on release 1.7's build (*Release 1.7*, section Comparison figures),
and *Release 1.4* and *Trials of the 256x32-memory derivative* name the
script behind each row. `ocg_fast` has 102 endpoints under 20 ps of setup
slack at SS against revision A's 48.

![Routed ocg_lp](doc/images/ocg_lp_routed.png)

The final layout of `ocg_lp`, drawn by the final stage of release 1.7's
build, as are its density and congestion maps in `runs/images/`
(`ocg_lp_density.png`, `ocg_lp_congestion.png`, `make lp-pictures`). The
picture of `ocg_compact` below is also that of release 1.7's build.

![Routed ocg_compact](doc/images/ocg_compact_routed.png)

![Routed ocg_fast](doc/images/ocg_fast_routed.png)

The final layout of `ocg_fast`, drawn by the final stage of release 1.7's
build, as are its density and congestion maps in `runs/images/`
(`ocg_fast_density.png`, `ocg_fast_congestion.png`, `make fast-pictures`).

![Routed ocg_ram32](doc/images/ocg_ram32_routed.png)

The final layout of `ocg_ram32`, drawn by the final stage of release 1.7's
build, as are its density and congestion maps in `runs/images/`
(`ocg_ram32_density.png`, `ocg_ram32_congestion.png`, `make
ram32-pictures`). Each pair of joined outlines is two back-to-back halves of
neighbouring copies.

The RTL was frozen at commit 5c00f18 and changed once since, at commit
b1bbc12, with the outline held: die 228.096 x 114.480 um, core 223.776 x
110.160 um (see *Output coordinate generator specification*, section RTL
freeze).

**Revision A of release 1.7 is signed off.** It is the frozen base of
revision B, built from a clean clone at commit c46e824, whose GDS has
SHA-256 `04b0cfe58e1f847842229a36df595d6148af66ea3cbc258d7926a8728130d05e` (*Output coordinate generator specification*, section
Frozen base). Revision A of releases 1.1 to 1.6, on the RTL before the
first-entry change, was built from commit f353b71.

**Revision B is not signed off** in either configuration that the next
stepping can take: change 2 alone (the flag configuration, 12 spare gates)
or both changes (39 spare gates, 27 and 12). Neither adds, removes, moves or
resizes a cell. Each sign-off run is open only on the `frozen` check's
`layer/M1` item, which counts a VIA12 as an M1 change. Every such VIA12 sits
on a pin that changed net or is new on a spare pin that had none, with its
pad inside an unchanged M1 pin, and the base-layer XOR through M1 finds no
difference. Revision A's spare pins carry no M2 stub, so no spare gate can
be wired without one. The rows stand in `signoff/pending` as the tool's
reading, and `make revb-xor` stands in for the item (*Revision B VIA12
landings*). Change 2's script takes revision A's read-back bit 1 in either
polarity: the base of release 1.6 made it true, and the current base makes
it only inverted, so the script adds the wrap flag through a spare inverter
and an AOI21 there.

| Target | Limit | Revision A | Revision B, flag | Revision B, both | `ocg_compact` | `ocg_lp` | `ocg_fast` | `ocg_ram32` | Run |
|---|---|---|---|---|---|---|---|---|---|
| Sign-off verdict | PASS | PASS, 29 passed | OPEN on `frozen` only | OPEN on `frozen` only | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed | `make signoff` |
| Throughput, sustained workload | at least 850 records per 1000 cycles at `FIFO_DEPTH` 4 | 927 at 4, 929 at 7 | 929 at 7 | 929 at 7 | 927 at 4, 929 at 7 | 927 at 4 | 915 at 4 | 927 at 4, 929 at 7 | `make throughput`, sign-off `bench` |
| Tile latency | at most 14 cycles | 13 (12 in the locked run) | 12 in the locked run | 13 (12) | 13 (12), revision A's RTL | 13 (12) | 14 (13), one edge added to the SRAM read | 13 (12) | `make latency`, sign-off `bench` |
| Setup at SS, 943 ps, 5% OCV | 0 | +3.6 ps | +3.6 ps | +3.6 ps | +2.7 ps | +10.3 ps | +7.2 ps at 800 ps | +13.1 ps | sign-off `slack` |
| Hold at FF, both modes | 0 | +2.2 ps | +2.2 ps | +2.2 ps | +5.0 ps | +0.5 ps | +2.4 ps | +5.1 ps | sign-off `slack` |
| Port registers against the mean | 47.2 ps | 35.8 ps at SS | 35.8 ps at SS | 35.8 ps at SS | 42.3 ps at SS | 38.9 ps at SS | 29.2 ps at SS (limit 40) | 35.5 ps at SS | sign-off `clocks` |
| Clock slew at TT | 60 ps | 36.1 ps | 36.1 ps | 36.1 ps | 28.3 ps | 36.4 ps | 32.3 ps | 27.9 ps | sign-off `clocks` |
| Standard cells | about 48,000 | 48,494 synthesized, 54,053 placed | 48,634 synthesized (patched RTL), same cells placed | 48,597 synthesized (patched RTL), same cells placed | 48,494 synthesized, 53,616 placed | 43,783 synthesized, 49,882 placed | 46,805 synthesized, 52,913 placed | 48,633 synthesized, 53,191 placed | *Cell count by leaf FIFO depth* |
| Utilization | 52% at the outline | 52.0% planned, 55.3% placed | same cells | same cells | 61.5% planned, 65.2% placed | 57.5% planned, 61.9% placed | 50.9% planned, 54.8% placed | 52.0% planned, 55.6% placed | `make plan-check` |
| SLVT share | at most 32% | 0.6% of cells | same cells | same cells | 0.4% of cells | 0.3% of cells | 4.6% of cells | 0.5% of cells | `make vt-check` |
| Static IR drop | at most 3% per rail | VDD 1.17%, VSS 1.06% at 88.6 mW | the same | the same | VDD 1.70%, VSS 1.16% at 88.1 mW | VDD 1.29%, VSS 0.79% at 58.2 mW | VDD 1.23%, VSS 1.11% at 99.5 mW | VDD 1.40%, VSS 1.41% at 151.7 mW | sign-off `ir` |
| Spare cells | 2 to 3%, every cell within 20 um | 2.27% of logic area, 102 groups, 14.1 um | 12 gates used | 39 gates used (27 and 12) | 2.36% of logic area, 106 groups, 13.8 um | 2.52% of logic area, 104 groups, 12.1 um | 2.35% of logic area, 102 groups, 14.5 um | 2.42% of logic area, 108 groups, 11.3 um | `make spare-check`, `make revb-gates` |
| Scan | eight chains within one flop | 1,074 to 1,075 flops, shift passes | shift passes | shift passes | 1,074 to 1,075 flops, shift passes | 950 to 951 flops, shift passes | 1,025 to 1,026 flops, shift passes | 1,074 to 1,075 flops, shift passes | `make scan-shift`, `make revb-scan` |
| Coverage | 90% of lines and branches | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.1% | 99.7%, 99.7% | 99.7%, 99.7% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| Die area | at most 22,195 um2 for `ocg_compact` and `ocg_lp` | 26,112 um2 | the same | the same | 22,156 um2 | 22,156 um2 | 26,112 um2, revision A's | 26,112 um2, revision A's | sign-off `size` |
| Power on the workload | at most 75.7 mW for `ocg_lp` | 88.60 mW | 88.60 mW | 88.60 mW | 88.13 mW | 58.20 mW (rest of the block 15.24 mW, -39.3% against `ocg_compact`) | 99.52 mW at 800 ps | 151.70 mW (macros 125.88 mW) | sign-off `power` |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass | pass | pass | pass | sign-off `drc`, `lvs` |
| Base-layer XOR | zero differences through M1 | not applicable | 0 differences on 30 layers | 0 differences on 30 layers | not applicable | not applicable | not applicable | not applicable | `make revb-xor` |
| VIA12 landings | none but on spare pins or pins that changed net | not applicable | 24 nets (20 to sign-off), 0 other | 89 nets (79 to sign-off), 0 other | not applicable | not applicable | not applicable | not applicable | `make revb-landings` |
| Keep-stage reserve | 60 ps at SS before change 1 | +134.3 ps | +134.4 ps | +25.2 ps | not applicable | not applicable | not applicable | not applicable | `make revb-reserve` |

Figures rest on the SRAM's typical-only Liberty view where a path passes
through it, so they are estimates. The sign-off drop check adds the
specification's 4 mW to each SRAM's own Liberty power, so the drop is judged
at about 7 mW a macro. The latency figures in parentheses are those of the
locked latency run, which the sign-off bench measures; `make latency` adds
the tiles at the field bounds. The mutant that survives in every
configuration on revision A's RTL narrows a leaf FIFO, which `make leaf-fill`
catches, and the second survivor with both changes is caught by `make
latency` (both listed below).

### Known weaknesses

- Setup at SS is met by 3.6 ps in revision A and in both revision B
  configurations, on the path from `u_west_if.entry0[33]_reg` into
  `u_config.tile_above[21]_reg`. SRAM read paths keep 7.6 ps, on the SRAM's
  typical-only view. Hold at FF is met by 2.2 ps, on a scan path from reader
  6 into the loader.
- The GDS header holds the time at which it was written, so two builds of
  the same database differ in SHA-256 and are compared by a layout XOR.
- One mutant survives the sign-off mutation run in revision A,
  `ocg_compact`, `ocg_ram32` and both revision B configurations: bit 1 of
  `leaf_count` inverted in reader 1's free-space compare, which stops that
  reader at 5 of its 7 entries. The bench compares east words and not the
  cycles in which they leave, so no locked run fails, and `make leaf-fill`
  fails on it. With both changes a second survives,
  `u_loader.wr_flags[10]` stuck at 0 in pair 3's `mid_second`, which `make
  latency` catches (*Output coordinate generator verification*, sections
  Leaf FIFO fill and Second-key survivor).
- Inside a scan strip that reaches past a macro, some scan nets between
  neighbouring flops cross it (up to 46 um).
- The RTL repeats code in the two input FIFOs of `ocg_merge_node`. The
  loader and the readers share their field and row-neighbour checks through
  the package `ocg_keys`.
- The loader's start-key records, which let each reader begin at the key
  that gives its first entry, have no proof. The bench, the latency run's
  300 tiles at the field bounds and 5,600 more tiles per configuration outside
  the committed runs are their checks (*First entry at once*).
- The ECO stage repairs the nets that it changes on estimates. On the
  first-entry RTL routing them lost up to 16 ps in `ocg_fast`, `ocg_lp` and
  `ocg_ram32`, so these derivatives repair 12 ps inside the period and take
  a second round from the first round's routed database when the first
  misses setup at SS (`ECO_ROUNDS=2`). Revision A and `ocg_compact` keep one
  round at 3 ps.
- The sustained workload's scene leaves a voxel empty by a value of Python's
  `random.Random(7)` drawn in the iteration order of a CPython set, so the
  case files depend on CPython's tuple hashing as well as on the seed. Python
  3.11 and 3.13 write the same files.
- The SRAMs are streamed as outline-only black boxes, so the DRC deck sees no
  metal of their own.
- The ECO route can stop on DRT-1231 on a pin of an untouched net. `make eco`
  then routes again in a new session with that net unrouted, up to three
  passes. The fourth run needed two.
- The drc check runs on 56 of the die's 276 windows, drawn by the tool.
- The sign-off design check allows 12 bench runs, so with both changes the
  overlap run is made by `make revb-bench` and not by the sign-off bench.
- Revision B's router keeps M1 only because each instance on a rerouted net
  gets access points of its own, and a rerouted net's guides reach the GCell
  of a pin's in-pin sites. The rule behind the DRT-1231 stops that this
  avoids, and the router's landing on a point beside the pin, were found from
  the router's behaviour, not from its source.
- Only the tree scripts of `ocg_lp`, `ocg_fast` and `ocg_ram32` move
  registers off inner tree nets. Revision A's and `ocg_compact`'s trees have
  no register there today, but their scripts would not catch one.
- `ocg_lp` meets hold at FF by 0.5 ps, and `ocg_fast`'s chain end
  `spare_092_sdfhx1_13` hangs 57.5 um from its leaf buffer. The level's worst routed clock slew is 32.3 ps at TT, and the
  slew at that flop was not read on its own.
- `ocg_ram32`'s chain 6 pins lie 4.8 um inside their strip, the least margin
  of its chains, so a larger flop count could move the strip off them again.
- Revision B holds the VIA12 of untouched nets only within 2 um of the new
  routes' guides. A net that the router rips up farther away could still
  move its via, and `make revb-landings` would then fail.
- The sign-off runs of `make signoff` take turns on one lock, so that each
  `--record` write to `runs/signoff.csv` is made alone. The runs themselves
  then go one after another, which makes the release longer.
- `ocg_compact`'s band uses 92.1% of M2 in its hottest 5.4 um window at
  global route in release 1.3's build, against about 85% that the design
  review asked and 89.3% in revision A's build of that time, with no
  overflow and no DRC marker after detailed routing. A band held to 40%
  cell density still read 88.1% and failed legalization
  (*Compact-outline trials*). The level-2 fence was tried on `ocg_lp` only.
- `ocg_compact` reaches the west input margin at placement through a flow
  bound of 15 ps on the west inputs, which the sign-off constraints do not
  carry, and the clock tree has no control of its own for the west leaves.
  Their lateness target is checked after the fact by `make
  compact-west-check`.
- The derivative's phase sweep (`compact/flow/floorplan/ir_phases.tcl`)
  repeats the loading code of `flow/floorplan/ir.tcl`, which is a frozen
  input of revision A's floorplan stage.
- Continuous integration runs revision A's flow only. For `ocg_compact` it
  compares the locked limits and validates the configuration, and for
  `ocg_lp`, `ocg_fast` and `ocg_ram32` it runs the RTL checks (`make
  lp-function`, `make fast-function`, `make ram32-function`) but no layout.
- `ocg_lp`'s RTL repeats five revision A files in `lp/rtl/` with its
  changes, because revision A's RTL is frozen. Its tree script
  (`lp/flow/cts/cts.tcl`) repeats revision A's with the SRAM gates and the
  port-register step, its ECO script (`lp/flow/eco/repair.tcl`) repeats
  revision A's with a slew repair before the timing repair, `lp/tree.py`
  repeats `compact/tree.py` with a second layer of stand-ins, and
  `flow/lp.mk` repeats recipes of `flow/compact.mk`.
- One control mutant survives the sign-off mutation run in `ocg_lp`'s RTL,
  `u_config.tile_hold` held at 0 in the load of the configuration's tile
  copies. It changes an output only when a stalled last key beat meets a
  configuration change inside a tile, which the locked bench does not make.
  `make config-hold` makes that case and fails on the mutant.
- In `ocg_lp` the register gates add scan-chain hops between clock branches
  of different depth, and the tree stage's hold buffers rose from 2,135 to
  3,734. The chains are stitched by location as before.
- `ocg_lp`'s SRAM gates take the chip enable, six gates from its flops, as
  the design review asks. Two register gates (the configuration's write gate
  and the loader's range gates) came out three and five gates deep in the
  netlist, against the rule's two, and are timed like the rest. The
  configuration's tile-copy gate is open in 82.5% of the workload.
- The clock gates of `ocg_lp` are placed by the placer, not near their flops
  by rule, and none is cloned.
- `ocg_lp`'s band uses 92.1% of M2 in its hottest window at global route in
  release 1.3's build. In the trials, the level-2 fence of finding D2 read
  91.6% against 93.3% without it and cost 19 ps of setup, so it was not
  adopted (*Low-power trials*).
- `make lp-estimate` reads the activity that a power-only sign-off run writes
  before it stops at extraction on an unrouted database. The estimate is the
  project's own, calibrated once on `ocg_compact`.
- Revision A's and `ocg_compact`'s flows repair no slew after global route.
  Their sign-off slew passes, but a net that routes slower than its global
  route can only be caught by the sign-off `electrical` check, as one was in
  `ocg_lp` before its ECO stage repaired slew.
- `ocg_fast` repeats revision A files with its changes, because revision
  A is frozen: its RTL top (`fast/rtl/ocg.sv`, depth 4 only) and reader, its
  synthesis script, its tree script, its chain stitching, its views check
  and `ocg_lp`'s ECO script with its own hold-buffer placement, whose pin
  search the tree script repeats. `flow/tree.py` lays its
  work tree, and `compact/tree.py` and `lp/tree.py`, which it repeats, stay as
  the frozen derivatives' own.
- `ocg_fast`'s synthesis puts the west compare cone on SLVT by a timer
  session on the netlist, which reads the functional constraints. The
  synthesis rule does not list those constraints among its inputs, so a
  change to them alone does not synthesize again.
- `ocg_fast`'s port-register leaves are tapped and sized by the arrival at
  SS with placement parasitics after the tree, and its chain ends move to
  leaves within 30 um behind the same gate, or within 60 um when none of
  those lies within 30 ps of the mean. Routing moves both, and the
  figure is measured again on the routed database by sign-off. Every flop
  within 20 um of a scan pin sits behind a reader's clock gate or is a
  spare, so the chain ends are gated flops, and those of reader 2 arrive
  early: the whole window reads 24.5 ps after the tree, within the design
  review's 25 ps target, and 29.2 ps at sign-off.
- Setup at SS is met by 7.2 ps in `ocg_fast`, on a path from reader 5's
  `current_slot` into its tile bound `y_below[10]`, which no class of the
  speed grade's plan names. 102 endpoints keep less than 20 ps, against 48
  in revision A.
- `ocg_fast`'s band uses 89.4% of M2 in its hottest window at global route
  in release 1.7, over the design review's 85%, with no overflow and no DRC
  marker after detailed routing. Revision A's reads 87.3%.
- The comparison figures of revision A, `ocg_fast` and `ocg_ram32` (class
  paths, Vt, band, spare, layout figures, power breakdown and histogram)
  were read by `make figures-a`, `figures-fast` and `figures-ram32` on
  release 1.7's build after its `make signoff` had ended. They are records,
  not checks of the release.
- `ocg_fast`'s west input nets are held up to their first fork, so that no
  hold delay lands on the compare cone. The tree script puts the west data
  registers' hold delay on their multiplexers' data pins before hold repair,
  and the ECO stage places its leftover hold buffers by the same rule. Hold
  repair at global route and in the ECO may still add a buffer at a
  register's input, where it also delays the select path.
- `ocg_ram32`'s readers lie east of their channels, not in them and at their
  mouths as the plan asks, so `make ram32-plan-check` fails on all nine (9.0
  to 57.7% of each reader's registers in its channel and mouth, against 90%
  in release 1.7).
  Four placements were tried on floorplan 1. The reader map of floorplan 1
  shows the leaf FIFO, 43% of a reader's registers, leaving every channel
  towards its level-1 node. Floorplan 2 flips the south row and fixes each
  reader's word buffer, leaf FIFO, candidates and tile settings before
  global placement. Its trial 10 holds every reader at 95.5 to 99.6% and
  passes every plan-check item at placement, but global routing ends with
  517 overflow after 50 rounds, 407 of it in the band where the fixed leaf
  FIFOs leave the east-west traffic 7 um, and its trees put a chain end
  70.2 to 77.8 ps from the mean against the port-register limit of 47.2.
  Floorplan 2 as built is dropped, the first of three attempts at the
  cause. The second puts the whole reader in its channel (trial 11): it
  passes the plan check and routes globally with no overflow, but misses
  setup by 81.2 ps after repair and reads 95.7% in the band's hottest M2
  window against 88.0%. The third (trials 12 to 16) sets the placer's
  density to 0.60, above the 0.57 at which a reader fits its channel and
  mouth, holds the west interface beside its pins, and lets the tree keep
  its best port tap and move chain ends to port leaves. Its best trial, 15
  (the scripts now in `ram32/floorplan2`), passes every plan-check item and
  every class at placement, meets the port-register limit, and routes
  globally with no overflow and -2.5 ps of setup after repair, but reads
  89.2% in the band's hottest M2 window against the gate of 88.0%. The
  reader item therefore stays a listed miss after three attempts, and
  floorplan 1 stays the delivered layout (*Trials of the 256x32-memory
  derivative*).
- `ocg_ram32`'s band uses 87.1% of M2 in its hottest window at global route,
  within revision A's 87.3% but over the design review's 85%, and 91.4% of
  M6 against revision A's 92.9%. The write bus is not steered to M6 by any
  setting: the router put 14.9% of its guide length in the band.
- `ocg_ram32`'s stand-ins for revision A's and the speed grade's synthesis,
  tree, spare, plan-check, layout-figure, stream and power scripts read the
  original and change a named part of its text, so a change to the original
  carries into the derivative, and a moved marker stops the stand-in.
- `make signoff` needs more memory than the machine's 47 GB at its peak.
  In release 1.7 two ECO routes of the derivatives and the routes of both
  revision B configurations, about 10.5 GB each, overlapped, and the release
  finished only on a 16 GB swap file that held up to 6.3 GB then (*Release
  1.7*). The route slots (`SIGNOFF_ROUTE_SLOTS`) cover the detailed and ECO
  routes of the layout stages but not revision B's routes (`eco/route.py`).
- Revision A's spare pins are M1 only and carry no M2 stub, so every use of a
  spare gate adds a VIA12, which the sign-off `frozen` check counts as an M1
  change. A future base could land a VIA12 and an M2 stub on every spare
  pin, so that a metal change leaves V1 as it is.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls:

```sh
make ci
```

It runs the model's unit tests, the four-state reset simulation, the
throughput run at four FIFO entries, the configuration-hold run, the leaf
FIFO fill and latency runs of every configuration and `signoff run signoff/ocg.toml --only
lock,design,bench,coverage,mutants`, the same RTL checks on `ocg_lp`'s,
`ocg_fast`'s and `ocg_ram32`'s RTL with `signoff run --early` on the
synthesized netlists of `ocg_fast` and `ocg_ram32`, and in parallel the flow through global placement and the scan
chains with its gates, the IR estimate, and the plan, spare and Vt checks and
`signoff run --early` on that database.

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
| `make config-hold` | configuration writes that meet a stalled last key beat, against the model |
| `make leaf-fill` | every leaf FIFO filled to `FIFO_DEPTH` and no further under back-pressure, in revision A, `ocg_lp`, `ocg_fast` and `ocg_ram32` |
| `make latency` | every tile of the latency run within 14 cycles in revision A, `ocg_fast`, `ocg_lp`, `ocg_ram32` and revision B with both changes (`LATENCY_CONFIGS` selects) |
| `make pictures` | the layout, density and congestion pictures of the final run |
| `make views` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC by mode of each revision; `make views-LEVEL` writes one level's |
| `make revb-src`, `make revb-synth` | the revision B sources with the patches in `eco/` applied, and their synthesis |
| `make revb`, `make revb-checks` | revision B from revision A's final database, and its XOR, landing, gate, scan and reserve checks (`REVB_CONFIG=flag` selects change 2 alone in `build/revb_flag`) |
| `make revb-bench`, `make revb-fourstate`, `make revb-model-test` | the whole bench, the four-state run and the model's unit tests on the revision B sources |
| `make compact-TARGET` | any target above for `ocg_compact`, run in its work tree `build/compact/tree` (for example `make compact-place`, `make compact-final`, `make compact-plan-check`) |
| `make compact-west-check`, `make compact-band` | the derivative's west input margin and west-leaf lateness, and the band's routing usage at global route |
| `make compact-pictures` | the derivative's layout, density and congestion pictures |
| `make lp-TARGET` | any target above for `ocg_lp`, run in its work tree `build/lp/tree` on the derivative's own RTL (for example `make lp-synth`, `make lp-cts`, `make lp-plan-check`) |
| `make lp-function` | bench, coverage and mutants of `signoff/ocg_lp.toml`, and the four-state and throughput runs, on the derivative's RTL |
| `make lp-estimate` | the derivative's power estimate on the workload at `ESTIMATE_STAGE` (default `cts`) |
| `make lp-west-check`, `make lp-band`, `make lp-pictures` | the west margin, band usage and pictures of `ocg_lp` |
| `make fast-TARGET` | any target above for `ocg_fast`, run in its work tree `build/fast/tree` on the speed grade's RTL and constraints (for example `make fast-synth`, `make fast-cts`, `make fast-final`) |
| `make fast-function` | bench, coverage and mutants of `signoff/ocg_fast.toml`, the four-state, throughput and configuration-hold runs on the speed grade's RTL, and `signoff run --early` on its netlist |
| `make fast-west-check`, `make fast-band`, `make fast-classes`, `make fast-pictures` | the west margin and west-register lateness, band usage, the worst path of each path class at placement, and the pictures of `ocg_fast` |
| `make views-fast` | the speed grade's views, built in its work tree against its own budgets |
| `make ram32-TARGET` | any target above for `ocg_ram32`, run in its work tree `build/ram32/tree` on the derivative's RTL, macro and floorplan (for example `make ram32-place`, `make ram32-final`, `make ram32-plan-check`, `make ram32-layout-figures`) |
| `make ram32-function` | bench, coverage and mutants of `signoff/ocg_ram32.toml`, the four-state, throughput and configuration-hold runs on the derivative's RTL, and `signoff run --early` on its netlist |
| `make ram32-west-check`, `make ram32-band`, `make ram32-classes`, `make ram32-pictures`, `make views-ram32` | the west margin and west-register lateness, band usage, the worst path of each class at placement, the pictures and the views of `ocg_ram32` |
| `make layout-figures` | cell and buffer counts and standard-cell density by region of `DB=` |
| `make figures-a`, `make figures-fast`, `make figures-ram32` | the comparison figures of a built level (layout, Vt, spare, band, west, write bus, routed classes, insertion, power breakdown, endpoint histogram) read with the checks above into `build/figures/LEVEL.log`; starts no stage |
| `make signoff` | revision A, `ocg_compact`, `ocg_lp`, `ocg_fast` and `ocg_ram32` to GDS side by side, with at most three detailed routes at once (`SIGNOFF_ROUTE_SLOTS`), then revision A's own checks and sign-off run beside both revision B configurations with theirs (`signoff-a`, `signoff-b`, `signoff-flag`) and the derivatives' (`signoff-compact`, `signoff-lp`, `signoff-fast`, `signoff-ram32`). Each of these removes its level's built views folder and writes the views again just before its sign-off run. `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`, and the sign-off runs take turns on a lock so that each writes it alone |

Each stage restarts only when the content of its inputs changes. `THREADS`
(default 4) fixes the thread count so that runs repeat exactly.
`FIFO_DEPTH` (default 7, 4 in `ocg_lp`, 4 in `ocg_fast` and 7 in
`ocg_ram32`) is the only sizing parameter.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` has the simulation models of the SRAM and the kit cells instantiated in the RTL |
| `tb/`, `tests/` | the top-level testbench, the case files written by `model/gen_cases.py`, the model's unit tests and the four-state check |
| `model/` | the Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/` | synthesis, floorplan, power grid, placement, scan and spare scripts, settings by stage, the plan check |
| `compact/` | the files of `ocg_compact` that stand in for revision A's in its work tree, and the script that lays the tree |
| `lp/` | the RTL and flow files of `ocg_lp` that stand in for revision A's and the compact derivative's in its work tree, and the script that lays the tree |
| `fast/` | the RTL, constraints and flow files of `ocg_fast` that stand in for revision A's in its work tree, which `flow/tree.py` lays |
| `ram32/` | the RTL wrapper, macro model, constraints and flow files of `ocg_ram32` that stand in for revision A's in its work tree, and the plan check's bad-input probe |
| `designs/` | the design files of both revision B configurations, of `ocg_lp`, of `ocg_fast` and of `ocg_ram32` |
| `eco/` | revision B: the patches of each change, the change scripts on OpenDB and the gate lists |
| `signoff/` | sign-off configuration of revision A, of both revision B configurations, of `ocg_compact`, `ocg_lp`, `ocg_fast` and `ocg_ram32`, their bump sites and the locked limits |
| `doc/` | specification, interface, integration guide, verification plan and design review |
| `views/` | the hand-off views of each of the seven configurations (abstract, Liberty at SS and FF, SDC of both modes), written by its views target on the development builds of the first-entry RTL and again byte for byte by release 1.7, and held to every new build by the sign-off `rebuilt` check |
| `runs/` | the run table and records |
