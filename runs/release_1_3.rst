Release 1.3
===========

Release 1.3 adds ``ocg_lp``, the low-power derivative on the compact outline,
to revision A, both revision B configurations and ``ocg_compact``. All five
come from one uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=4
ROUTE_THREADS=8`` in a clean clone at commit 0930aa0 that stood beside the
lock folder, so every run compared the lock. It built revision A, the compact
derivative and the low-power derivative from synthesis side by side, ran every
own check, took the sign-off runs one at a time on a lock and wrote the views
of all five. It started at 20:20 and exited with status 0 after 200 minutes at 23:40.
The sign-off runs of the three levels built from synthesis came first, so
the lock's queue held the revision B runs until the end.

=============  ==========================================================================
Level          Last line of ``make signoff``
=============  ==========================================================================
A              ``SIGNOFF PASS ocg: 28 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults, record``
Compact        ``SIGNOFF PASS ocg_compact: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record``
Low power      ``SIGNOFF PASS ocg_lp: 28 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults, record``
B, flag        ``SIGNOFF OPEN ocg_revb_flag (not signed off): 28 passed; open: frozen;
               not applicable: antenna, rebuilt, levels, faults, record``
B, both        ``SIGNOFF OPEN ocg_revb (not signed off): 28 passed; open: frozen; not
               applicable: antenna, rebuilt, levels, faults, record``
=============  ==========================================================================

First attempt
-------------

A first attempt at commit ac678e9 was stopped after ``ocg_lp`` failed its
sign-off run on one pin, while ``ocg_compact`` passed::

   FAIL  electrical   11 of 13 items passed, 176 s
           fail slew/func/SS: 1 pins over; worst u_config.z_active[3]_reg/D 0.3535 ns (at most 0.32)
   SIGNOFF FAIL ocg_lp (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pin ends a 146 um net that came to 246 ps of slew on its global route and
to 354 ps once routed, after the last slew repair of the flow. The
derivative's ECO stage now repairs slew on the routed parasitics before the
timing repair, with the 20% margin of the global-route repair (*Low-power
trials*, section Slew after routing). The run above is the second attempt,
and its ``ocg_lp`` figures equal those of a trial build of the same commit.

Release runs
------------

After ``make signoff`` exited, ``signoff run signoff/LEVEL.toml --release
--out build/release/LEVEL`` ran on each configuration of the same build. Each
compared the lock and wrote only to ``build/release``.

=============  ==========================================================================
Level          Last line of ``signoff run --release``
=============  ==========================================================================
A              ``SIGNOFF PASS ocg: 29 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults``
Compact        ``SIGNOFF PASS ocg_compact: 29 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults``
Low power      ``SIGNOFF PASS ocg_lp: 29 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults``
B, flag        ``SIGNOFF FAIL ocg_revb_flag (not signed off): 29 passed; failed: frozen;
               not applicable: antenna, rebuilt, levels, faults``
B, both        ``SIGNOFF FAIL ocg_revb (not signed off): 29 passed; failed: frozen; not
               applicable: antenna, rebuilt, levels, faults``
=============  ==========================================================================

A release run allows no open row, so both revision B configurations fail
on the ``frozen`` check's ``layer/M1`` item, the row that ``signoff/pending``
holds as the tool's reading (*Revision B VIA12 landings*). The ``record``
check counts in these runs, so each level passes one check more than in
``make signoff``.

The five runs were first started side by side with three jobs each. The
flag configuration's run was killed by the kernel when the machine ran out
of memory, and it was run again alone with eight jobs. The line above is
from that second run.

Against release 1.2
-------------------

Revision A and ``ocg_compact`` repeat release 1.2's verdicts, and every
figure that their runs recorded in ``runs/signoff.csv`` was written again
with the same value. Both revision B configurations repeat release 1.2's verdicts, open only on
the ``frozen`` rows, and their recorded figures were also written again
unchanged (setup +2.3 and +1.1 ps at SS, hold +4.5 and +4.4 ps at FF). The compact derivative's layout picture
is byte for byte the one that release 1.2's build drew.

===============================  ======================  ======================
Figure, release 1.2 and 1.3      Revision A              ``ocg_compact``
===============================  ======================  ======================
Setup func SS, hold func FF      +2.4, +4.4 ps           +10.2, +5.1 ps
Setup shift SS, hold shift FF    +6,027.2, +4.4 ps       +6,087.7, +4.7 ps
Port-register skew at SS         35.9 ps                 41.6 ps
Clock slew at TT                 38.3 ps                 52.6 ps
Power                            89.23 mW                89.05 mW
IR drop VDD, VSS                 1.40%, 1.10%            1.72%, 1.17%
Cells synthesized, placed        49,411, 54,953          49,411, 54,583
Utilization at sign-off          58.1%                   68.5%
Wire length                      368,383 um              345,408 um
Band, hottest window M2          not read in this build  92.1%
===============================  ======================  ======================

Release 1.2's record gave the derivative's band as 92.5% from its trials.
This build reads 92.1% on its own global-route database, with the same
``make compact-band``. Both sides pass 28 checks, as in release 1.2.

``ocg_lp`` against ``ocg_compact``
----------------------------------

Every figure below is this release's. Power, slack, skew, slew, drop,
utilization, wire length, coverage and mutants come from the sign-off runs
of ``signoff/ocg_compact.toml`` and ``signoff/ocg_lp.toml``. The breakdowns
come from ``flow/check/power_breakdown.py`` on those runs, the west figures
from ``make compact-west-check`` and ``make lp-west-check``, the plan, spare
and scan figures from the own checks of ``make signoff``, and the band from
``make compact-band`` and ``make lp-band`` on the global-route databases of
the release build.

==========================================  ====================  ====================
Figure                                      ``ocg_compact``       ``ocg_lp``
==========================================  ====================  ====================
Power on the workload (goal 75.7 mW)        89.05 mW              57.95 mW (-34.9%)
Internal, switching, leakage                45.13, 6.73, 1.19     16.68, 4.08, 1.19
Clock, sequential, combinational            12.57, 11.56, 1.91    7.03, 6.45, 1.50
Macros (fixed 36 mW and Liberty power)      63.01 (36 + 27.01)    42.96 (36 + 6.96)
Rest of the block                           26.04 mW              14.99 mW (-42.4%)
Readers, all nine                           9.63 mW               5.34 mW
u_config, u_loader                          1.13, 0.60 mW         0.22, 0.31 mW
Clock tree unit                             12.57 mW              7.05 mW
Other units (west, east, slot assigner,     1.96 mW               1.95 mW
merge nodes)
Spares                                      0.15 mW               0.12 mW
Cells, synthesized and placed               49,411, 54,583        42,475, 48,210
Flops, and their power                      8,683, 11.41 mW       7,360, 6.33 mW
Clock tree cells (dummy loads among them)   2,126 (909)           1,263 (0)
Clock gates, stopped share on the workload  13, 0.55 to 5.8%      65, see below
Hold buffers                                2,374, 0.05 mW        3,687, 0.06 mW
Clock insertion spread at SS, FF            90.3, 59.9 ps         85.2, 56.1 ps
Setup at SS, func and shift                 +10.2, +6,087.7 ps    +4.8, +5,939.8 ps
Hold at FF, func and shift                  +5.1, +4.7 ps         +5.0, +5.0 ps
West input paths at SS                      +18.5 ps              +33.6 ps
West port registers from the mean at SS     +19.8 to +32.1 ps     +15.1 to +28.0 ps
Port registers against the mean at SS       41.6 ps               28.0 ps (limit 47.2)
Clock slew at TT                            52.6 ps               44.8 ps (limit 60)
IR drop VDD, VSS                            1.72%, 1.17%          1.16%, 0.79%
Utilization planned, placed, sign-off       61.5, 65.6, 68.5%     57.5, 61.0, 63.8%
Band, hottest window M2, M3                 92.1%, 79.8%          92.1%, 75.1%
Spare groups, area share, farthest cell     112, 2.45%, 11.3 um   88, 2.20%, 14.2 um
Scan chains                                 1,099 to 1,100        931 each
Wire length at sign-off                     345,408 um            315,116 um
DRC                                         0                     0
Throughput at depth 4, bench throughput     927, 930 (depth 8)    927, 927 (depth 4)
Tile latency                                13 cycles             13 cycles
Coverage lines, branches                    99.7%, 99.7%          99.7%, 99.4%
Mutants, control mutants                    29 of 30, 20 of 20    30 of 30, 19 of 20
==========================================  ====================  ====================

The clock gates of ``ocg_lp`` and the share of workload cycles in which each
holds its clock:

=========================================  =====  ================
Gates                                      Count  Clock stopped
=========================================  =====  ================
SRAM gates on the chip enable (L1)         9      77.5 to 77.8%
Reader ring entries (L2)                   27     60.7 to 75.5%
Reader tile bounds (L2)                    9      99.3 to 99.9%
Configuration shadows, write, queue (L2)   4      96.8 to 100%
Configuration tile copies (L2)             1      17.5%
Loader word ranges (L2)                    2      94.4%
Reader, merge-node, loader and root gates  13     0.55 to 5.9%
=========================================  =====  ================

Of the 31.1 mW saved, 20.05 mW is SRAM Liberty power and 11.05 mW the rest
of the block. In the rest, the clock tree gives 5.5 mW (no dummy loads, and
the register gates stop its branches), the flops 5.1 mW (fewer flops at
depth 4, and the ring and bound registers clocked only when they load), and
the logic 0.4 mW.

Macro power and the rest (L5)
-----------------------------

=========================  ===============  ===============  ======
Figure                     ``ocg_compact``  ``ocg_lp``       Change
=========================  ===============  ===============  ======
``power_mw``               89.05 mW         57.95 mW         -34.9%
``macro_power_mw``         63.01 mW         42.96 mW         -31.8%
Rest of the block          26.04 mW         14.99 mW         -42.4%
=========================  ===============  ===============  ======

Both the power goal (75.7 mW) and the cut of at least 15% in the rest of the
block are met on the same runs. The SRAM part of the saving, 20.05 mW, rests
on the kit's typical-only view of ``fakeram_256x64``, which charges internal
power on every edge of the macro's clock pin whatever the chip enable does.
The SRAM gates stop that clock in 78% of cycles, so the figure falls with
them. A macro whose clock pin draws less power while it is disabled would
save less. The fixed 4 mW per SRAM of the drop check's budget is unchanged.

Endpoint slack at SS
--------------------

``flow/check/slack_histogram.py func:SS`` on both sign-off runs:

===============  ===============  ==========
Setup slack, ps  ``ocg_compact``  ``ocg_lp``
===============  ===============  ==========
Below 0          0                0
0 to 10          0                5
10 to 20         38               32
20 to 50         555              673
50 to 100        2,081            1,997
100 to 200       3,026            2,482
200 to 400       3,044            2,280
400 and over     9,414            8,071
Endpoints        18,158           15,540
Worst            10.2             4.8
Median           498.3            473.8
===============  ===============  ==========

The derivative has 2,618 fewer endpoints, largely the data and scan inputs
of the 1,323 flops that depth 4 removes. Its five endpoints under 10 ps are
three entries of ``gen_level2[0]``'s FIFO A, launched from reader 0's leaf
head (+4.8 to +9.2 ps), and the ``c_bound`` registers of readers 0 and 6
(+5.7 and +9.5 ps). The compact derivative's worst endpoints, at +10.2 ps,
are reader word gaps fed from the SRAMs. The share of endpoints under 50 ps
rises from 3.3% to 4.6%. The causes of the lower margin between the readers
and the level-2 nodes were not traced.

Band usage
----------

The hottest 5.4 um window of M2 in the band reads 92.1% in both levels at
global route, with no overflow, against about 85% that finding D2 asks. The
level-2 fence was tried once on ``ocg_lp`` at placement (*Low-power trials*)
and not adopted, so D2's M2 part stays open for both derivatives. No DRC
marker remains after detailed routing.

Failed or unchecked
-------------------

- The first attempt failed ``electrical`` on ``ocg_lp``, as above.
- Band M2 use stays over the review's 85% in both derivatives.
- One control mutant survives the sign-off mutation run of ``ocg_lp``
  (``u_config.tile_hold`` held at 0). The configuration-hold test, which is
  part of commit 0930aa0, catches it, but it runs in ``make ci`` and not in
  ``make signoff``.
- The hold buffers rose from 2,374 to 3,687, 68% of them on scan inputs
  where the register gates add hops between clock branches of different
  depth. The stitching was not changed.
- No clock gate was placed near its flops by rule or cloned, and L4 (recovery
  after routing) was not taken.
- ``make ci`` was not run in full on commit 0930aa0. Its derivative part,
  ``make lp-function``, was run after the release and passed (four-state,
  throughput 927, configuration hold, and lock, design, bench, coverage and
  mutants of ``signoff/ocg_lp.toml``), and ``make config-hold`` passed on
  revision A's RTL.
- Both revision B configurations fail ``signoff run --release`` on their
  ``frozen`` rows, as they are open in ``make signoff``.
