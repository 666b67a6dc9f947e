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

The final layout of revision A on the RTL with the first-entry records, drawn
by the final stage of the development build of commit 6147fdb (below). The
placement-density and routing-congestion maps in `runs/images/` are still
those of the RTL before that change (build of commit f353b71).

## Status

**The RTL changed after release 1.6, and release 1.7 is not cut yet.**
Commit b1bbc12 lets each reader start at the first key that gives it an
entry, because a tile's first record could leave 15 cycles after the last
beat (16 in `ocg_fast`) against the limit of 14 (*First entry at once*).
`make latency` now measures at most 13 cycles in revision A, revision B,
`ocg_lp` and `ocg_ram32` and 14 in `ocg_fast` over 317 tiles, which include
the failing tiles and a search at the field bounds. The change moved the leaf
FIFO depth that comes nearest 48,000 cells to 7 for revision A and the
derivatives on its RTL (48,494 cells) and to 4 for `ocg_fast` (46,805), with
every outline held as frozen.

Every level was laid out again in two development builds in the working
tree. The first, one `make signoff THREADS=4 ROUTE_THREADS=8` at commit
6147fdb, left four faults: slew on registers that the tree builder hung on
inner tree nets in `ocg_lp` and `ocg_fast`, a late chain end in `ocg_fast`,
an M1 pad beside a pin in revision B's route with both changes, and
`ocg_ram32`'s scan pins outside their strips. The second build mended them
and laid out those levels again (*First entry at once*, sections Layouts and
Second development build). Their verdicts leave `rebuilt` and `record`
aside, because the committed views and `runs/signoff.csv` were those of the
old RTL when each level ran:

| Level | Development build | Open |
|---|---|---|
| Revision A | every other check passes; setup +3.6 ps at SS, hold +2.2 ps at FF, clock slew 36.1 ps | none |
| `ocg_compact` | every other check passes; setup +2.7 ps, hold +5.0 ps | none |
| Revision B, flag | every other check passes; `frozen` open on its `tool:` row (20 VIA12 nets) | the `tool:` row |
| Revision B, both | every other check passes; `frozen` open on its `tool:` row (79 VIA12 nets) | the `tool:` row |
| `ocg_lp` | every other check passes; setup +10.3 ps, hold +0.5 ps, clock slew 36.4 ps (65.4 in the first build) | none |
| `ocg_fast` | every other check passes; setup +7.2 ps at SS, hold +2.4 ps, port registers 29.2 ps from the mean (41.5 in the first build, limit 40), clock slew 32.3 ps (78.3) | none |
| `ocg_ram32` | every other sign-off check passes; setup +13.1 ps, hold +5.1 ps, clock slew 27.9 ps. Its own plan check fails only on the nine readers (9.0 to 57.7% in their channels) | the readers (a listed miss) |

The path-class script now reads the sign-off parasitics before the
constraints and leaves out the keep-stage reserve, so its worst class equals
the sign-off setup slack (+3.6 ps in revision A and +13.1 ps in `ocg_ram32`
on the development builds, *First entry at once*, section Routed path
classes).
The routed class rows of the release tables below were read with the older
script, which put the constraints first and held the keep stage to its
reserve: their west compare and slot keep figures are low by about 5 and 60
ps and are kept only as that release's record.

Release 1.7 will be one `make signoff SIGNOFF_ARGS=--record` from a clean
clone of the commit that holds these views. Until then the last release is
1.6, on the RTL before the first-entry change, and the rest of this section
gives its figures.

**Release 1.6** (one `make signoff SIGNOFF_ARGS=--record` from a clean clone
at commit 9c07bb0, *Release 1.6*): `SIGNOFF PASS ocg`, `SIGNOFF PASS
ocg_compact`, `SIGNOFF PASS ocg_lp`, `SIGNOFF PASS ocg_fast`, `SIGNOFF PASS
ocg_ram32`, and both revision B configurations `SIGNOFF OPEN` on their
`frozen` rows only, each with 29 checks passed: the `rebuilt` check now
compares each configuration's committed views under `views/` with the views
that its sign-off target writes afresh from its final database, and passed
in all seven. The command ended with make's status 2, because the project's
own plan check fails on `ocg_ram32`'s readers (below). All seven
configurations repeat release 1.5's verdicts and every recorded figure, so
the first table below, read on release 1.5's build, stands for this release
too, and `make figures-a` and `make figures-ram32` read the second again on
this release's build with equal figures.

`ocg_compact` is revision A's netlist on a die of 193.536 x 114.480 um
(22,156 um2, 15.2% smaller), with setup +10.2 ps at SS, hold +4.7 ps at FF
and port-register skew 41.6 ps (limit 47.2).

`ocg_lp` is the low-power derivative on the same outline, with its own RTL
revision: a clock gate on each SRAM on its chip enable, 43 register gates
and `FIFO_DEPTH` 4 (*Output coordinate generator specification*, section
Derivative: low power). On the workload it draws 57.95 mW against the goal
of 75.7 mW and the 89.05 mW of `ocg_compact`. Outside the macros it draws
14.99 mW against 26.04 mW (-42.4%). The SRAM part of the saving rests on the
kit's typical-only SRAM view, which charges the clock pin on every edge.
Setup is met by +4.8 ps at SS, hold by +5.0 ps at FF, and the port registers
lie within 28.0 ps of the mean. The band's hottest M2 window at global route
reads 92.1% in both derivatives, over the design review's 85%.

`ocg_fast` is the full instance in a 1.25 GHz speed bin (`core_clk` at 800
ps), on revision A's die, pins and floorplan, with an RTL revision of its
own that registers each SRAM's read word once (tile latency 14 cycles) and
`FIFO_DEPTH` 5 (47,959 cells). The west and east budgets are 322 and 399 ps
(*Output coordinate generator integration*, section Speed grade). Setup is
met by +1.5 ps at SS, hold by +5.0 ps at FF in both modes, and the port
registers lie within 37.1 ps of the mean (limit 40). The fastest period at
which the routed design meets setup at SS is 798.5 ps. It draws 100.34 mW
on the workload, with 4.4% of its cells on SLVT and 976 hold buffers against
revision A's 2,453 (*Release 1.4*, section `ocg_fast` against revision A).

`ocg_ram32` is the full instance for a memory set whose macro is 256 words by
32 bits: each SRAM copy is two `fakeram7_256x32` on one address, eighteen
macros on revision A's die, bump plan and west and east pins, with an RTL
revision of its own in which only the SRAM wrapper changes (*Output
coordinate generator specification*, section Derivative: 256x32 memories).
In release 1.6 it gave `SIGNOFF PASS ocg_ram32` with 29 checks, and 30 with
`record` in its release run, repeating release 1.5's figures: setup +10.9 ps
at SS, hold +5.1 ps at FF, port registers 21.2 ps from the mean, clock slew
56.0 ps at TT, 152.4 mW on the workload (125.9 mW in the macros) and a drop
of 1.36% and 1.38%. Every stage figure equals those of its earlier builds.
Its own plan check fails on the readers, which lie east of their channels
rather than in them and at their mouths as the plan asks, so `make
signoff-ram32`, and with it `make signoff`, ends with an error. Three
attempts at a second floorplan missed its gates, the best by 1.2 points of
the band's M2 (*Trials of the 256x32-memory derivative*, and below).

| Figure (release 1.5's build) | Revision A, 943 ps | `ocg_fast`, 800 ps |
|---|---|---|
| Setup, func, SS / TT / FF | +2.4 / +164.8 / +231.7 ps | +1.5 / +126.6 / +172.4 ps |
| Setup, shift, SS / TT / FF | +6,027 / +6,288 / +6,439 ps | +6,165 / +6,388 / +6,520 ps |
| Hold, func, SS / TT / FF | +21.6 / +11.9 / +4.4 ps | +26.6 / +13.9 / +5.0 ps |
| Hold, shift, SS / TT / FF | +21.6 / +11.9 / +4.4 ps | +25.1 / +11.3 / +5.0 ps |
| Worst path at SS | `west_data[22]` to `u_west_if.entry0_in_range[0]` | `u_config.field_max[12]` to reader 6's `y_above[10]` |
| Fastest period, setup at SS | 940.6 ps | 798.5 ps |
| Worst path by class, routed | west compare -2.7, SRAM read +8.7, reader word buffer +8.7, candidates +23.6, leaf heads to level 2 +34.1, level 1 loop +24.7, level 2 loop +22.6, level 2 to 3 +22.8, level 3 loop +54.1, level 3 to root +35.9, root loop +40.5, root to slot assigner +30.3, slot keep +30.3, slot increment +64.1, loader +44.7, gate enables +32.0 ps | west compare +22.7, SRAM read +320.9, reader word buffer +19.2, candidates +12.2, leaf heads to level 2 +23.0, level 1 loop +12.1, level 2 loop +6.3, level 2 to 3 +5.4, level 3 loop +9.6, level 3 to root +40.2, root loop +48.9, root to slot assigner +31.5, slot keep +30.4, slot increment +61.6, loader +36.6, gate enables +8.8 ps |
| West inputs at placement, ideal clocks | not run | +28.0 ps (at least 15) |
| Port registers from the mean at SS | 35.9 ps (limit 47.2) | 37.1 ps (limit 40), 27.7 ps after the tree |
| Clock slew at TT | 38.3 ps | 39.6 ps |
| Insertion at SS, at FF | 352.1 to 480.9, 196.0 to 280.9 ps | 315.8 to 462.2, 186.6 to 287.8 ps |
| Cells synthesized, final; flops | 49,411, 54,953; 8,683 | 47,959, 53,989; 8,287 |
| Clock buffers, hold buffers | 1,804, 2,453 | 1,663, 976 |
| Vt by cells, by area (RVT/LVT/SLVT) | 79.9/19.6/0.5%, 55.0/44.7/0.3% | 74.8/20.8/4.4%, 51.2/44.2/4.7% |
| Leakage at TT, block and standard cells | 1.195 mW, 34.6 uW | 1.237 mW, 77.2 uW |
| Power on the workload | 89.23 mW | 100.34 mW |
| IR drop, VDD and VSS | 1.40%, 1.10% | 1.34%, 1.37% |
| Utilization planned, placed, final | 52.0, 55.7, 57.7% | 50.9, 55.1, 56.7% |
| Band at global route, hottest M2 and M3 window | 89.3%, 79.2% | 87.7%, 78.3% |
| Spare groups, area, farthest cell | 115, 2.52%, 14.2 um | 102, 2.31%, 14.2 um |
| Chain lengths | 1,099 to 1,100 | 1,048 to 1,049 |
| Wire length | 368,383 um | 375,217 um |
| DRC beyond a stock block | 0 | 0 |
| Throughput at depth 4, bench; tile latency | 927, 930 (depth 8); 13 | 915, 915 (depth 5); 14 |

*Release 1.4* names the script behind each row and gives the endpoint
histogram, and `make figures-a` and `make figures-fast` read every row again
on release 1.5's build with equal figures (*Release 1.5*): `ocg_fast` has 101 endpoints under 20 ps of setup slack at SS
against revision A's 16, and a median of 372.9 ps against 501.5 ps.

| Figure (release 1.6's build) | Revision A | `ocg_ram32` |
|---|---|---|
| Setup, func, SS / TT / FF | +2.4 / +164.8 / +231.7 ps | +10.9 / +169.8 / +236.6 ps |
| Hold, func and shift, SS / TT / FF | +21.6 / +11.9 / +4.4 ps | +27.4 / +13.6 / +5.1 ps |
| Worst path at SS | `west_data[22]` to the west compare | reader 2's leaf head to level 2 node 1 |
| Worst hold path at FF | reader 8 to its SRAM's `ce_in` | loader to copy 4's low half `addr_in[4]` |
| West inputs at placement, ideal clocks; routed class | not run; -2.7 ps | +48.4 ps; +26.3 ps |
| Port registers from the mean at SS | 35.9 ps | 21.2 ps, west ones +13.0 to +21.2 ps after it |
| Insertion at SS, at FF | 352.1 to 480.9, 196.0 to 280.9 ps | 324.2 to 456.0, 182.4 to 268.2 ps |
| Cells final; clock and hold buffers | 54,953; 1,804, 2,453 | 53,911; 1,830, 939 |
| Power on the workload, macros and rest | 89.23 mW, 63.01 and 26.22 mW | 152.39 mW, 125.88 and 26.51 mW |
| Band at global route, hottest M2 / M3 / M4 / M5 / M6 / M7 window | 89.3 / 79.2 / 88.1 / 50.9 / 86.8 / 63.6% | 88.0 / 76.5 / 85.9 / 49.3 / 90.0 / 63.6% |
| Write bus guide length in the band | not read | 16.6% of 36,011 um |
| Wire length | 368,383 um | 376,099 um |

*Trials of the 256x32-memory derivative* gives the whole table with the
command behind each row, the routed classes and the endpoint histogram, read
on its first build; `make figures-a` and `make figures-ram32` read both
columns again on the builds of releases 1.5 and 1.6 with equal figures
(*Release 1.6*).

![Routed ocg_lp](doc/images/ocg_lp_routed.png)

The final layout of `ocg_lp` on the RTL with the first-entry records, drawn
by the final stage of its second development build. Its placement-density
and routing-congestion maps in `runs/images/` (`ocg_lp_density.png`,
`ocg_lp_congestion.png`) are still those of release 1.3's build (commit
0930aa0). The picture of
`ocg_compact` below is that of the development build of the RTL with the
first-entry records.

![Routed ocg_compact](doc/images/ocg_compact_routed.png)

![Routed ocg_fast](doc/images/ocg_fast_routed.png)

The final layout of `ocg_fast` on the RTL with the first-entry records,
drawn by the final stage of its second development build. Its density and
congestion maps in `runs/images/` (`ocg_fast_density.png`,
`ocg_fast_congestion.png`) are still those that `make fast-pictures` drew
from release 1.4's build (commit e46f550).

![Routed ocg_ram32](doc/images/ocg_ram32_routed.png)

The final layout of `ocg_ram32` on the RTL with the first-entry records, drawn
by the final stage of its second development build. Its density and
congestion maps in `runs/images/` (`ocg_ram32_density.png`,
`ocg_ram32_congestion.png`) are still those that `make ram32-pictures` drew
from its first build (stage inputs of commit ee3e9fd). Each pair of joined
outlines is two back-to-back halves of neighbouring copies.

The RTL was frozen at commit 5c00f18 and changed once since, at commit
b1bbc12, with the outline held: die 228.096 x 114.480 um, core 223.776 x
110.160 um (see *Output coordinate generator specification*, section RTL
freeze).

**Revision A of release 1.6 is signed off.** It was the frozen base of
revision B, built from a clean clone at commit f353b71, whose GDS had SHA-256
`5d0d9978c23f843f8955f3d5c51dcef9081891c7476e688294262097a7483dc0`
(*Output coordinate generator specification*, section Frozen base), and
releases 1.1 to 1.6 rebuilt it with equal sign-off figures. The first-entry
change makes a new base, which release 1.7 will build and record.

**Revision B is not signed off** in either configuration that the next
stepping can take: change 2 alone (the flag configuration, 12 spare gates on
the new base, 10 on the base of release 1.6) or both changes (37 spare gates
in release 1.6). Neither adds, removes, moves or resizes a cell.
Each sign-off run is open only on the `frozen` check's `layer/M1` item, which
counts a VIA12 as an M1 change. Every such VIA12 sits on a pin that changed
net or is new on a spare pin that had none, with its pad inside an unchanged
M1 pin, and the base-layer XOR through M1 finds no difference. Revision A's
spare pins carry no M2 stub, so no spare gate can be wired without one. The
rows stand in `signoff/pending` as the tool's reading, and `make revb-xor`
stands in for the item (*Revision B VIA12 landings*).

The sign-off verdicts of release 1.6's `make signoff` were:

```
SIGNOFF PASS ocg: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS ocg_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS ocg_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS ocg_ram32: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS ocg_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF OPEN ocg_revb_flag (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record
SIGNOFF OPEN ocg_revb (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record
```

It ran for 182 minutes and ended with make's status 2, because `make
ram32-plan-check` fails on the nine readers; every other own check passed
(*Release 1.6*). `signoff run --release` on its build gave `SIGNOFF PASS`
with 30 checks for `ocg`, `ocg_compact`, `ocg_lp`, `ocg_fast` and
`ocg_ram32`. It fails both revision B configurations on their frozen rows,
since a release run allows no open row. Later commits add the third attempt
at `ocg_ram32`'s readers to `ram32/floorplan2`, a tree of its own that no
stage of the seven released configurations reads, and change documents.

| Target | Limit | Revision A | Revision B, flag | Revision B, both | `ocg_compact` | `ocg_lp` | `ocg_fast` | `ocg_ram32` | Run |
|---|---|---|---|---|---|---|---|---|---|
| Sign-off verdict | PASS | PASS, 29 passed | OPEN on `frozen` only | OPEN on `frozen` only | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed | `make signoff` |
| Throughput, sustained workload | at least 850 records per 1000 cycles at `FIFO_DEPTH` 4 | 927 at 4, 930 at 8 | 930 at 8 | 930 at 8 | 927 at 4, 930 at 8 | 927 at 4 | 915 at 4, 915 at 5 | 927 at 4, 930 at 8 | `make throughput`, sign-off `bench` |
| Tile latency | at most 14 cycles | 13 | 13 | 13 | 13 | 13 | 14 (one edge added to the SRAM read) | 13 | bench `test=latency` |
| Setup at SS, 943 ps, 5% OCV | 0 | +2.4 ps | +2.3 ps | +1.1 ps | +10.2 ps | +4.8 ps | +1.5 ps at 800 ps | +10.9 ps | sign-off `slack` |
| Hold at FF, both modes | 0 | +4.4 ps | +4.5 ps | +4.4 ps | +4.7 ps | +5.0 ps | +5.0 ps | +5.1 ps | sign-off `slack` |
| Port registers against the mean | 47.2 ps | 35.9 ps at SS | 35.8 ps at SS | 35.8 ps at SS | 41.6 ps at SS | 28.0 ps at SS | 37.1 ps at SS (limit 40) | 21.2 ps at SS | sign-off `clocks` |
| Clock slew at TT | 60 ps | 38.3 ps | 38.3 ps | 38.3 ps | 52.6 ps | 44.8 ps | 39.6 ps | 56.0 ps | sign-off `clocks` |
| Standard cells | about 48,000 | 49,411 synthesized, 54,953 placed | 49,208 synthesized (patched RTL), same cells placed | 50,086 synthesized (patched RTL), same cells placed | 49,411 synthesized, 54,583 placed | 42,475 synthesized, 48,210 placed | 47,959 synthesized (`FIFO_DEPTH` 5), 53,989 placed | 49,411 synthesized, 53,911 placed | *Cell count by leaf FIFO depth* |
| Utilization | 52% at the outline | 52.0% planned, 55.7% placed | same cells | same cells | 61.5% planned, 65.6% placed | 57.5% planned, 61.0% placed | 50.9% planned, 55.1% placed | 52.0% planned, 55.3% placed | `make plan-check` |
| SLVT share | at most 32% | 0.5% of cells | same cells | same cells | 0.4% of cells | 0.3% of cells | 4.4% of cells | 0.4% of cells | `make vt-check` |
| Static IR drop | at most 3% per rail | VDD 1.40%, VSS 1.10% at 89.2 mW | the same | the same | VDD 1.72%, VSS 1.17% at 89.1 mW | VDD 1.16%, VSS 0.79% at 57.9 mW | VDD 1.34%, VSS 1.37% at 100.3 mW | VDD 1.36%, VSS 1.38% at 152.4 mW | sign-off `ir` |
| Spare cells | 2 to 3%, every cell within 20 um | 2.52% of logic area, 115 groups | 10 gates used | 37 gates used (27 and 10) | 2.45% of logic area, 112 groups, 11.3 um | 2.20% of logic area, 88 groups, 14.2 um | 2.31% of logic area, 102 groups, 14.2 um | 2.45% of logic area, 110 groups, 11.7 um | `make spare-check`, `make revb-gates` |
| Scan | eight chains within one flop | 1,099 to 1,100 flops, shift passes | shift passes | shift passes | 1,099 to 1,100 flops, shift passes | 931 flops each, shift passes | 1,048 to 1,049 flops, shift passes | 1,099 to 1,100 flops, shift passes | `make scan-shift`, `make revb-scan` |
| Coverage | 90% of lines and branches | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.4% | 99.7%, 99.7% | 99.7%, 99.7% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| Die area | at most 22,195 um2 for `ocg_compact` and `ocg_lp` | 26,112 um2 | the same | the same | 22,156 um2 | 22,156 um2 | 26,112 um2, revision A's | 26,112 um2, revision A's | sign-off `size` |
| Power on the workload | at most 75.7 mW for `ocg_lp` | 89.2 mW | 89.2 mW | 89.2 mW | 89.05 mW | 57.95 mW (rest of the block 14.99 mW, -42.4% against `ocg_compact`) | 100.34 mW at 800 ps | 152.4 mW (macros 125.9 mW) | sign-off `power` |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass | pass | pass | pass | sign-off `drc`, `lvs` |
| Base-layer XOR | zero differences through M1 | not applicable | 0 differences on 30 layers | 0 differences on 30 layers | not applicable | not applicable | not applicable | not applicable | `make revb-xor` |
| VIA12 landings | none but on spare pins or pins that changed net | not applicable | 23 nets (20 to sign-off), 0 other | 86 nets (78 to sign-off), 0 other | not applicable | not applicable | not applicable | not applicable | `make revb-landings` |
| Keep-stage reserve | 60 ps at SS before change 1 | +90.3 ps | +90.0 ps | +38.1 ps | not applicable | not applicable | not applicable | not applicable | `make revb-reserve` |

Figures rest on the SRAM's typical-only Liberty view where a path passes
through it, so they are estimates. The sign-off drop check adds the
specification's 4 mW to each SRAM's own Liberty power, so the drop is judged
at about 7 mW a macro. The mutant that survives in revision A and in the
flag configuration is the same one, listed below; the `clip` run of the
configuration with both changes catches it.

### Known weaknesses

- Setup at SS is met by 2.4 ps in revision A and by 1.1 ps in revision B
  with both changes, on the west input path from `west_data[22]` to
  `u_west_if.entry0_in_range[0]_reg` within its port budget. Its cells and
  nets are untouched. The port delay counts from the registers' mean clock
  arrival, which the rerouted wires raise by 1.3 ps. SRAM read paths keep
  8.7 ps or more, on the SRAM's typical-only view.
- The GDS header holds the time at which it was written, so two builds of
  the same database differ in SHA-256 and are compared by a layout XOR.
- One mutant survives, `u_loader.load_slot` in the first-word logic. It is
  argued to change no output (*Output coordinate generator verification*),
  and the tool's proof stays undecided.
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
- In the second development build `ocg_lp` meets hold at FF by 0.5 ps, and
  `ocg_fast`'s chain end `spare_092_sdfhx1_13` hangs 57.5 um from its leaf
  buffer. The level's worst routed clock slew is 32.3 ps at TT, and the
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
  global route in release 1.3's build, against about 85% that the design review asked and 89.3% in
  revision A, with no overflow and no DRC marker after detailed routing. A
  band held to 40% cell density still read 88.1% and failed legalization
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
  SS with placement parasitics after the tree, and its chain ends move only
  to leaves within 30 um behind the same gate. Routing moves both, and the
  figure is measured again on the routed database by sign-off. Every flop
  within 20 um of a scan pin sits behind a reader's clock gate or is a
  spare, so the chain ends are gated flops, and those of reader 2 arrive
  early: the whole window reads 27.7 ps after the tree, over the design
  review's 25 ps target, and 37.1 ps at sign-off, 2.9 ps inside the limit.
- Setup at SS is met by 1.5 ps in `ocg_fast`, on a path from
  `u_config.field_max[12]` into reader 6's tile bound `y_above[10]`, which
  no class of the speed grade's plan names. 101 endpoints keep less than
  20 ps, against 16 in revision A.
- `ocg_fast`'s band uses 87.7% of M2 in its hottest window at global route
  in releases 1.4 and 1.5, over the design review's 85%, with no overflow and
  no DRC marker after detailed routing.
- The comparison figures of revision A, `ocg_fast` and `ocg_ram32` (class
  paths, Vt, band, spare, layout figures, power breakdown and histogram)
  were read by `make figures-a`, `figures-fast` and `figures-ram32` on
  release 1.5's build once each level was finished, two of them while `make
  signoff` still wrote views, with a script of a later commit, and
  `figures-a` and `figures-ram32` again after release 1.6's `make signoff`.
  They are records, not checks of the releases.
- `ocg_fast`'s west input nets are held up to their first fork, so that no
  hold delay lands on the compare cone. The tree script puts the west data
  registers' hold delay on their multiplexers' data pins before hold repair,
  and the ECO stage places its leftover hold buffers by the same rule. Hold
  repair at global route and in the ECO may still add a buffer at a
  register's input, where it also delays the select path.
- `ocg_ram32`'s readers lie east of their channels, not in them and at their
  mouths as the plan asks, so `make ram32-plan-check` fails on all nine (0
  to 59% of each reader's registers in its channel and mouth, against 90%).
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
- `ocg_ram32`'s band uses 88.0% of M2 in its hottest window at global route,
  within revision A's 89.3% but over the design review's 85%, and 90.0% of
  M6 against revision A's 86.8%. The write bus is not steered to M6 by any
  setting: the router put 16.6% of its guide length in the band.
- `ocg_ram32`'s clock slew at TT is 56.0 ps against the limit of 60, on a
  leaf of the loader's gated branch whose eight flops spread over 75 um of
  the band.
- `ocg_ram32`'s stand-ins for revision A's and the speed grade's synthesis,
  tree, spare, plan-check, layout-figure, stream and power scripts read the
  original and change a named part of its text, so a change to the original
  carries into the derivative, and a moved marker stops the stand-in.
- Release 1.6's least available memory was 2.9 GB, with two detailed
  routes, a 5.4 GB process and, beside the release, a floorplan trial of
  about 2 GB; release 1.5 had left 3.5 GB with nothing beside it (*Release
  1.6*). A further level, or more sign-off beside the routes, needs
  `SIGNOFF_ROUTE_SLOTS=2`.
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
| `views/` | the hand-off views of each of the seven configurations (abstract, Liberty at SS and FF, SDC of both modes), generated by its views target from release 1.5's build and held to every new build by the sign-off `rebuilt` check |
| `runs/` | the run table and records |
