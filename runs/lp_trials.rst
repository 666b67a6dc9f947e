Low-power trials
================

The low-power derivative's levers were judged at the clock tree, before any
routing, with the power estimate of ``make lp-estimate`` on the workload's
activity. Each trial ran ``make lp-cts`` with four threads from the
derivative's own synthesis, in a folder of its own, and then the estimate on
its tree database. Trial 1 is the RTL with the SRAM gates and
``FIFO_DEPTH`` 4 alone. Trial 2 adds the register gates. The chosen flow is
trial 2 with the port-register step (2b) and, after its first sign-off run,
the far leaf registers buffered, which ``make signoff-lp`` builds.

========  ===================================  ======================================
Trial     Change                               Outcome
========  ===================================  ======================================
1         SRAM gates (L1), depth 4 (L3)        Both power goals met at the tree, by
                                               0.2 mW for the rest of the block
1b        1 without dummy loads                2.1 mW less, port registers closer
2         1b with the register gates (L2)      Rest of the block 42% below
                                               ``ocg_compact``, one port register
                                               48.4 ps from the mean
2b        2 with late port registers moved     Port registers within 33.6 ps, chosen
                                               up a level of the tree
========  ===================================  ======================================

Calibration
-----------

``flow/check/power_estimate.tcl`` reads a stage's database with placement
parasitics at TT, annotates the workload's activity and sums the instance
power, adding 4 mW for each SRAM as sign-off does. The activity is the one
that the sign-off power check writes for that netlist, from the bench's whole
``test=workload`` run. A power-only sign-off run on a database before routing
writes it and then stops at extraction, which finds no routed net. On
``ocg_compact``'s tree database of the release 1.2 flow the estimate read::

   estimate: macros 62.87 mW (9 SRAMs with 4.0 mW each added)
   estimate: rest of block 26.04 mW (scale 1.0000)
   estimate: total 88.91 mW

against 63.01, 26.04 and 89.05 mW at that level's sign-off, so no scale
factor is applied. The script stops with an error when the activity file is
missing or names no pin of the database, as it did when given a missing file::

   Error: power_estimate.tcl, 25 estimate: build/estimate/missing.tcl is missing

Figures at the tree
-------------------

All timing is the flow's own at the end of the tree stage (placement
parasitics, 5% OCV), with the repair of the stage done. Power is the estimate.

===========================  ===============  =======  =======  =======  =======
Figure                       ``ocg_compact``  1        1b       2        2b
===========================  ===============  =======  =======  =======  =======
Standard cells               54,537           47,550   46,730   48,204   48,202
Clock buffers                1,760            1,447    1,014    1,109    1,109
Hold buffers                 2,339            2,204    2,135    3,736    3,734
Utilization                  68.0%            63.0%    62.5%    63.4%    63.4%
Setup WNS at SS, ps          -0.5             +1.1     +4.2     -0.7     -0.7
Hold WNS at FF, ps           +8.9             +9.2     +9.4     +9.3     +9.3
Insertion at SS, ps          312 to 439       327-472  321-464  450-581  450-581
Port registers at SS, ps     43.7             47.4     41.9     48.4     33.6
Power, mW                    88.91            64.89    62.75    57.92
Macros, mW                   62.87            42.93    42.93    42.93
Rest of the block, mW        26.04            21.95    19.82    14.98
===========================  ===============  =======  =======  =======  =======

Trial 2b's power was not estimated again. It differs from trial 2 by two
clock pins that moved to another net of the same gated tree.

SRAM gates and depth
--------------------

The SRAM gates are open in 22.4% of the workload's cycles, which take the
SRAM view's power from 27.01 to 6.93 mW. Depth 4 removes 1,323 flops. Together
they met both goals at the tree, the total by 10.8 mW and the rest of the
block by 0.2 mW, which left no margin for routing.

Dummy loads
-----------

Revision A's tree script lets the tree builder pad leaves with dummy loads
for balance. Built without them (``-dont_use_dummy_load``), trial 1b has 433
fewer clock cells than trial 1 and draws 2.1 mW less, its setup slack is
3.1 ps higher and its worst port register, ``u_sync.stage1_reg`` in both,
is 5.5 ps closer to the mean. The flow keeps the option.

Register gates
--------------

The 43 register gates took the rest of the block from 19.82 to 14.98 mW. The
gates' own open share on the workload, read from the annotated activity of
trial 2:

=================================================  ======  ==============
Gate                                               Count   Open
=================================================  ======  ==============
``gen_copy[p].u_sram.u_gate``                      9       22.2 to 22.5%
``gen_copy[p].u_reader.u_tile_gate``               9       0.1 to 0.7%
``gen_copy[p].u_reader.gen_ring[i].u_ring_gate``   27      24.5 to 39.3%
``u_config.gen_shadow[s].u_shadow_gate``           2       0.6 and 3.2%
``u_config.u_write_gate``                          1       0.2%
``u_config.u_queue_gate``                          1       0.0%
``u_config.u_tile_gate``                           1       82.5%
``u_loader.gen_slot[s].u_range_gate``              2       5.6%
``gen_copy[p].u_reader_gate`` (revision A)         9       98.7 to 99.4%
``u_loader_gate``, ``u_root_gate`` (revision A)    2       94.2, 94.1%
``u_level2_gate``, ``u_level3_gate``               2       99.4%
=================================================  ======  ==============

The gates inside the readers sit behind each reader's own gate, so their
flops are clocked two gates deep. The insertion delay at SS rose by about
120 ps and the mean arrival moved with it, which brought two scan-chain ends
in reader 3's word buffer to 46.8 and 48.4 ps after the mean, over the
47.2 ps port-register limit. Trial 2b moves a port register that is more
than 40 ps after the mean at SS to the net above its leaf buffer, which is on
the same gated clock::

   cts: gen_copy[3].u_reader.word_data[91]_reg +46.8 ps from the mean, moved to clknet_2_0__leaf_gen_copy\[3\].reader_clock_regs
   cts: gen_copy[3].u_reader.word_data[84]_reg +48.4 ps from the mean, moved to clknet_2_0__leaf_gen_copy\[3\].reader_clock_regs
   clock: core_clk at slow, insertion 450.0 to 581.4 ps, mean 484.7 ps, skew 131.5 ps, port registers within 33.6 ps of the mean (limit 47.2, spare_080_sdfhx1_13/CLK)

The register gates also raised the hold buffers from 2,135 to 3,736. Their
cause is the scan chains, which are stitched by location and hop between
flops on gated branches of different depth, as in ``ocg_compact`` where 64%
of the hold buffers sit on scan inputs (*Low-power baseline*). At about
20 uW for each thousand buffers they cost no power worth a lever, and the
stitching was left as it is. They are listed as a weakness.

Plan check
----------

The derivative's netlist takes 57.3% of the compact core, and the plan check
takes the derivative's ranges from its settings. It passes on trial 2's
placement and fails once on revision A's placed database, as it should::

   check: pass placed utilization 61.0% within 58 to 66%
   check: FAIL placed utilization 55.7% within 58 to 66%
   check: FAIL, 1 items

Band and the level-2 fence
--------------------------

The derivative's band reads 93.3% of M2 in its hottest 5.4 um window at
global route (``make lp-band`` on trial 2b), against about 85% that finding
D2 asks and 92.5% in ``ocg_compact``, with no overflow. The fence that D2
left untried was run once at placement in a scratch copy of trial 2b: the
registers of each level-2 node (160 each) were held in an inclusive region
over the band between the mouths of the two channels that the node merges
(x 34.000 to 59.056 um and 92.496 to 117.552 um, y 44.16 to 70.32 um). Its
tree and global route followed, and the band was read on the globally routed
database after setup repair. That session, started by hand, stopped with
EST-0104 in the second slew repair of the global-route script, so the fenced
figures come from one repair fewer than trial 2b's.

================================  ================  ================
Global route                      Trial 2b          Fenced
================================  ================  ================
M2 mean in the band               81.3%             73.8%
M2 hottest window                 93.3%             91.6%
M3 hottest window                 76.4%             72.1%
M6 hottest window                 94.4%             98.4%
Overflow                          0                 0
Setup WNS at SS after repair      -3.2 ps           -22.1 ps
Total wirelength                  398,896 um        440,760 um
================================  ================  ================

The fence lowers the band's mean M2 use but leaves its hottest window over
85%, it costs about 19 ps of setup at global route and it lengthens the
wires by 10%, so it was not adopted. D2's M2 part stays unmet, as in ``ocg_compact``.

First sign-off run
------------------

Trial 2b was routed, repaired and filled by ``make signoff-lp`` and signed off
with ``signoff/ocg_lp.toml`` at commit b310fd0's content. Every check passed
but ``clocks`` and ``record``. The power goal was met with room to spare:

======================================  ================  ================
Figure                                  ``ocg_compact``   Trial 2b
======================================  ================  ================
Power                                   89.05 mW          57.93 mW
Macros                                  63.01 mW          42.96 mW
Rest of the block                       26.04 mW          14.97 mW (-42.5%)
Setup at SS, func                       +10.2 ps          +3.4 ps
Hold at FF, func and shift              +5.1, +4.7 ps     +3.7, +3.7 ps
Port registers at SS                    41.6 ps           33.0 ps
Clock slew at TT                        52.6 ps           78.6 ps
======================================  ================  ================

::

   FAIL  clocks       8 of 10 items passed, 341 s
           fail slew/func/TT: 78.575 ps (at most 60), u_loader.useful[8]_reg/CLK; 8 of 7448 pins over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ocg_lp: run once with --record, and commit it

The eight pins are on one leaf of the loader's branch,
``clknet_4_10__leaf_loader_clock_regs``, whose eleven registers lie up to
71 um from its ``BUFx12`` across the band. The register gates took the
loader's word ranges and the readers' and configuration's groups off their
branches, and the tree builder's clusters of the registers left there came
out wider. In ``ocg_compact`` no leaf register lies more than 56 um from its
buffer. The tree script now gives the registers of a leaf that lie more than
45 um from its buffer a ``BUFx12`` of their own at their centre. It split six
leaves in the rebuilt tree, and setup at the tree rose from -0.7 to +5.8 ps::

   cts: 6 registers of clknet_4_10__leaf_loader_clock_regs beyond 45 um get a buffer at 134.0, 50.2 um
   cts: 7 registers of clknet_4_7__leaf_gen_copy\[0\].u_reader.tile_clock beyond 45 um get a buffer at 4.1, 79.3 um
   clock: core_clk at slow, insertion 450.0 to 581.4 ps, mean 488.1 ps, skew 131.5 ps, port registers within 30.3 ps of the mean (limit 47.2, spare_080_sdfhx1_13/CLK)

The ``record`` error is the tool's way of asking for the level's first row
in ``runs/signoff.csv``, which the release's ``--record`` run writes.

Slew after routing
------------------

Release 1.3's first attempt, at commit ac678e9, built the derivative with the
split leaves, and its sign-off run failed only ``electrical``::

   FAIL  electrical   11 of 13 items passed, 176 s
           fail slew/func/SS: 1 pins over; worst u_config.z_active[3]_reg/D 0.3535 ns (at most 0.32)
   SIGNOFF FAIL ocg_lp (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pin is the end of a 146 um net from an ``AND2x2`` at x = 28 um to the
flop at x = 175 um, placed so since the placement stage. The flow's own
timer on the same databases gave the pin 274 ps on placement estimates,
246 ps on the global route and 354 ps on the routed extraction, so the
global-route slew repair, with its 20% margin, saw nothing to do, and no
later stage repairs slew. The ECO stage of the derivative
(``lp/flow/eco/repair.tcl``) now repairs slew on the routed parasitics in
func mode before the timing repair, with the same margin.

A trial from the attempt's routed database inserted 13 buffers in 7 nets
and routed them in the ECO stage's one pass:

=======================================  ================  ================
Figure at the ECO stage                  First attempt     With slew repair
=======================================  ================  ================
``u_config.z_active[3]_reg/D`` at SS     354 ps            53 ps
Pins over 320 ps at SS (flow's timer)    1                 0
Setup func SS, hold func FF              +4.2, +5.1 ps     +4.8, +5.0 ps
Setup shift SS, hold shift FF            +5,926.7, +5.1    +5,939.8, +5.0
Cells changed in func mode               30                53
DRC markers after the ECO route          0                 0
=======================================  ================  ================
