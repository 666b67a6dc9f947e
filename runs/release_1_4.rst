Release 1.4
===========

Release 1.4 adds ``ocg_fast``, the 1.25 GHz speed grade on revision A's
outline, to revision A, both revision B configurations, ``ocg_compact`` and
``ocg_lp``. All six come from one uninterrupted ``make signoff
SIGNOFF_ARGS=--record THREADS=4 ROUTE_THREADS=8`` in a clean clone at commit
e46f550 that stood beside the lock folder, so every run compared the lock.
It built revision A, the compact, low-power and speed-grade derivatives from
synthesis side by side, ran every own check, took the sign-off runs one at a
time on a lock and wrote the views of all six.

The command was run twice from a clean clone at e46f550. The first run
started at 07:53 on 2026-12-25 and exited with status 0 after 181 minutes
at 10:54. The machine was replaced during its release runs, and that build
and its logs went with it. The second run, on the machine that replaced it,
started at 12:03:52 and exited with status 0 after 199 minutes at 15:23:45,
with no process paused. It printed the same six verdicts, wrote the same
fifteen ``ocg_fast`` rows into ``runs/signoff.csv`` and left every other row
unchanged, drew a layout picture of ``ocg_fast`` byte for byte equal to the
committed one, and gave the same endpoint histogram. Its speed-grade stages
read as the first run's (``runs/table.csv``, rows ``release_1_4_fast`` and
``release_1_4_second_fast``). The verdicts, the own
checks' lines, the views and the release runs below are the second run's.
The analysis figures further down were read on the first run's build; of
them, only the histogram was read again on the second.

=============  ==========================================================================
Level          Last line of ``make signoff``
=============  ==========================================================================
A              ``SIGNOFF PASS ocg: 28 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults, record``
Compact        ``SIGNOFF PASS ocg_compact: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record``
Low power      ``SIGNOFF PASS ocg_lp: 28 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults, record``
Speed grade    ``SIGNOFF PASS ocg_fast: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record``
B, flag        ``SIGNOFF OPEN ocg_revb_flag (not signed off): 28 passed; open: frozen;
               not applicable: antenna, rebuilt, levels, faults, record``
B, both        ``SIGNOFF OPEN ocg_revb (not signed off): 28 passed; open: frozen; not
               applicable: antenna, rebuilt, levels, faults, record``
=============  ==========================================================================

The own checks of ``make signoff-fast`` all passed: the four-state,
throughput (915 records per 1000 cycles at depth 4) and configuration-hold
runs, the plan check (every chain end 2.9 to 5.4 um from its pin), the spare,
Vt and scan-shift checks, and the west check (+28.0 ps at placement with
ideal clocks, west port registers +10.9 to +20.5 ps after the mean at SS on
the final database).

``make views-fast`` wrote the speed grade's views into
``build/fast/views/fast`` and judged them against its 800 ps budgets: at SS
the west inputs keep 85.6 ps of budget slack in setup, the east outputs
149.1 ps and ``west_ready`` 302.4 ps, and the flat timing of the block on its
own views reads +1.5 ps of setup at SS and +5.0 ps of hold at FF, as sign-off
does. The five other levels' views were written as in release 1.3.

Earlier attempt and first run
-----------------------------

A first attempt at commit fce4190 was stopped after 40 minutes, during its
placement, and its build was discarded. A sign-off run on the speed grade's
trial 8, the same flow, had meanwhile failed the ``slack`` check on the
pending row ``ocg_fast:slack:setup/func/SS``, since nothing failed under it
any more, and its ``make plan-check`` had failed on all sixteen chain ends,
27 to 66 um from their pins (*Speed grade trials*, trials 8 and 9). Commit
e46f550 drops the speed grade's pending rows and takes each chain end within
12 um of its pin.

In the first run, while the four layouts routed side by side, the machine's
free memory fell to 3.4 GB. A watch script outside the repository paused the
newest detailed route (``ocg_fast``'s) with SIGSTOP at 08:40:57 and resumed
it with SIGCONT 62 s later, once 15 GB were free. The router runs in threads
whose results do not depend on wall time, and the pause changed no input:
the second run, which no script paused, recorded the same figures. Its
free memory, read at intervals while it routed, fell to 3.7 GB at 13:04.

Release runs
------------

After the second run, ``signoff run signoff/LEVEL.toml --release -j 4 --out
build/release/LEVEL`` ran on its build, three levels at a time, from 15:24
to 16:14. Each run compared the lock and read ``runs/signoff.csv`` as the
second run had recorded it, so ``record`` counts and each level has 29
checks. The last lines:

=============  ==========================================================================
Level          Last line of ``signoff run --release``
=============  ==========================================================================
A              ``SIGNOFF PASS ocg: 29 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults``
Compact        ``SIGNOFF PASS ocg_compact: 29 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults``
Low power      ``SIGNOFF PASS ocg_lp: 29 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults``
Speed grade    ``SIGNOFF PASS ocg_fast: 29 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults``
B, flag        ``SIGNOFF FAIL ocg_revb_flag (not signed off): 29 passed; failed: frozen;
               not applicable: antenna, rebuilt, levels, faults``
B, both        ``SIGNOFF FAIL ocg_revb (not signed off): 29 passed; failed: frozen; not
               applicable: antenna, rebuilt, levels, faults``
=============  ==========================================================================

A release run allows no open row, so both revision B configurations fail on
the ``frozen`` check's ``layer/M1`` item, which their ``tool:`` rows in
``signoff/pending`` hold open in ``make signoff``. The item counts 20 VIA12
changes in the flag configuration and 78 with both changes, the same counts
as in release 1.3 with the same signoff version, so the rows stand
(*Revision B VIA12 landings*). The first run's release runs had printed the
same last lines for the four levels that pass and for ``ocg_revb``; the
log of its ``ocg_revb_flag`` run was lost with the machine before it was
read to the end.

Against release 1.3
-------------------

Revision A, ``ocg_compact`` and ``ocg_lp`` repeat release 1.3's verdicts,
and every figure that their runs recorded in ``runs/signoff.csv`` was
written again with the same value. Both revision B configurations repeat
release 1.3's verdicts, open only on the ``frozen`` rows. The run added
fifteen ``ocg_fast`` rows to ``runs/signoff.csv``.

=================================  ==================  ==================  ==================
Figure, release 1.3 and 1.4        Revision A          ``ocg_compact``     ``ocg_lp``
=================================  ==================  ==================  ==================
Setup func SS, hold func FF        +2.4, +4.4 ps       +10.2, +5.1 ps      +4.8, +5.0 ps
Port registers against the mean    35.9 ps             41.6 ps             28.0 ps
Power on the workload              89.23 mW            89.05 mW            57.95 mW
=================================  ==================  ==================  ==================

Each figure above reads the same in both releases. Revision A's spare, Vt,
layout, hold-buffer, chain and band figures, read again on this build with
the scripts named below, print the same lines as on release 1.3's build.

``ocg_fast`` against revision A
-------------------------------

Every figure is this release's, except revision A's routed classes, which
come from release 1.3's build of the same inputs. Slack, skew, slew, drop,
power, wire length, coverage and mutants come from the sign-off runs of
``signoff/ocg.toml`` and ``signoff/ocg_fast.toml``. Cells, buffers and
utilization come from ``make figures`` (``flow/check/layout_figures.py``),
the Vt mix from ``make vt-check``, leakage and the Vt by unit from
``flow/check/power_breakdown.py`` on the sign-off runs, spare groups from
``make spare-check``, the band from ``flow/check/band_usage.tcl`` on each
global-route database, insertion from the final stage's clock report, and
the class paths from ``flow/check/path_classes.tcl`` with each run's
sign-off parasitics at SS.

====================================  ==========================  ==========================
Figure                                Revision A (943 ps)         ``ocg_fast`` (800 ps)
====================================  ==========================  ==========================
Setup, func, SS / TT / FF             +2.4 / +164.8 / +231.7 ps   +1.5 / +126.6 / +172.4 ps
Setup, shift, SS / TT / FF            +6,027 / +6,288 / +6,439    +6,165 / +6,388 / +6,520
Hold, func, SS / TT / FF              +21.6 / +11.9 / +4.4 ps     +26.6 / +13.9 / +5.0 ps
Hold, shift, SS / TT / FF             +21.6 / +11.9 / +4.4 ps     +25.1 / +11.3 / +5.0 ps
Worst path at SS                      ``west_data[22]`` to        ``u_config.field_max[12]``
                                      ``u_west_if.entry0_in_      to reader 6's
                                      range[0]``                  ``y_above[10]``
Fastest period, setup at SS           940.6 ps                    798.5 ps
West inputs, ideal clocks, placed     not run on revision A       +28.0 ps (at least 15)
West compare class, routed            -2.7 ps (session)           +22.7 ps
Port registers from the mean, SS      35.9 ps (limit 47.2)        37.1 ps (limit 40)
Port registers after the tree         not recorded                27.7 ps (target 25)
West port registers after the mean    not run on revision A       +10.9 to +20.5 ps
Clock slew at TT                      38.3 ps                     39.6 ps
Insertion at SS                       352.1 to 480.9 ps           315.8 to 462.2 ps
Insertion at FF                       196.0 to 280.9 ps           186.6 to 287.8 ps
Cells, synthesized and final          49,411, 54,953              47,959, 53,989
Flops                                 8,683                       8,287
Clock buffers, hold buffers           1,804, 2,453                1,663, 976
Vt by cells, RVT/LVT/SLVT             79.9/19.6/0.5%              74.8/20.8/4.4%
Vt by area, RVT/LVT/SLVT              55.0/44.7/0.3%              51.2/44.2/4.7%
Leakage at TT, block and cells        1.195 mW, 34.6 uW           1.237 mW, 77.2 uW
Power on the workload                 89.23 mW                    100.34 mW
Macros (fixed 36 mW and Liberty)      63.01 mW                    67.53 mW
IR drop, VDD and VSS                  1.40%, 1.10%                1.34%, 1.37%
Utilization planned, placed, final    52.0, 55.7, 57.7%           50.9, 55.1, 56.7%
Band at global route, M2 and M3       89.3%, 79.2%                87.7%, 78.3%
Spare groups, area, farthest cell     115, 2.52%, 14.2 um         102, 2.31%, 14.2 um
Chain lengths                         1,099 to 1,100              1,048 to 1,049
Wire length                           368,383 um                  375,217 um
DRC beyond a stock block              0                           0
Throughput at depth 4, bench          927, 930 (depth 8)          915, 915 (depth 5)
Tile latency                          13 cycles                   14 cycles
Coverage lines, branches              99.7%, 99.7%                99.7%, 99.7%
Mutants, control mutants              29 of 30, 20 of 20          30 of 30, 19 of 20
====================================  ==========================  ==========================

The fastest period is the period less the worst setup slack at SS. For
``ocg_fast`` it is set by a path from the configuration registers into a
reader's tile bounds, which none of the plan's classes holds. The speed
grade's hold buffers fell from revision A's 2,453 to 976 with the chains
stitched along the clock branches: 194 of its 8,177 scan hops within one
branch and 12 of its 46 hops between branches carry one.

The Vt by unit of ``ocg_fast``, from the same breakdown: the readers hold
0.3 to 1.4% SLVT, the west and east interfaces 7.1% and 7.5% (the west
compare cone from synthesis and repair at their ports), the other units 0.5
to 2.8%, and the clock tree 88.8% (its SLVT buffers). Of the standard
cells' 77.2 uW of leakage at TT, 40.8 uW is the clock tree's.

Endpoint setup slack at SS
--------------------------

``python3 flow/check/slack_histogram.py func:SS build/signoff/ocg
build/signoff/ocg_fast`` on this release's build:

===============  ===========  ============
Setup slack, ps  Revision A   ``ocg_fast``
===============  ===========  ============
0 to 10          5            28
10 to 20         11           73
20 to 50         391          1,189
50 to 100        2,066        2,816
100 to 200       3,087        2,724
200 to 400       3,106        1,962
400 and over     9,495        8,564
Endpoints        18,161       17,356
Worst            2.4          1.5
Median           501.5        372.9
===============  ===========  ============

Worst path of each class, routed
--------------------------------

Each class's worst setup path at SS on the final databases, with each run's
sign-off parasitics and propagated clocks. Revision A is timed at 943 ps on
release 1.3's build, where the session reads the worst path 5 ps below
sign-off; ``ocg_fast`` at 800 ps on this build, where the session's worst
path equals sign-off's.

=========================  ====================  ====================  ==========================================================
Class                      Revision A, ps        ``ocg_fast``, ps      ``ocg_fast``'s worst path (depth, Vt R/L/SL)
=========================  ====================  ====================  ==========================================================
West compare               -2.7                  +22.7                 ``west_data[54]`` to ``entry0_in_range[1]`` (12, 1/1/11)
SRAM read                  +8.7                  +320.9                SRAM 1 ``rd_out[1]`` to ``arriving_data[1]`` (2, 1/1/0)
Reader word buffer         +8.7                  +19.2                 reader 6 ``word_count[1]`` to ``word_gaps[6]`` (14, 10/5/0)
Reader candidates          +23.6                 +12.2                 reader 2 ``c_mid[1]`` to ``c_key[1]`` (12, 9/3/1)
Leaf heads to level 2      +34.1                 +23.0                 reader 5 ``leaf_head[15]`` to ``gen_level2[0]`` (14, 9/4/2)
Level 1 loop (leaf pop)    +24.7                 +12.1                 reader 3 ``leaf_head[25]`` to reader 2 (16, 8/6/3)
Level 2 loop               +22.6                 +6.3                  within ``gen_level2[0]`` (16, 9/8/0)
Level 2 to level 3         +22.8                 +5.4                  ``gen_level2[0]`` to ``u_level3`` (16, 11/5/1)
Level 3 loop               +54.1                 +9.6                  within ``u_level3`` (15, 12/3/1)
Level 3 to root            +35.9                 +40.2                 ``u_level3`` to ``u_root`` (15, 13/3/0)
Root loop                  +40.5                 +48.9                 within ``u_root`` (15, 9/4/3)
Root to slot assigner      +30.3                 +31.5                 ``u_root`` to ``u_slot_assigner`` (15, 10/4/2)
Slot keep                  +30.3                 +30.4                 ``entry0[22]`` to ``k_valid`` (16, 11/5/1)
Slot increment             +64.1                 +61.6                 ``out_slot`` to ``k_base_plus[11]`` (12, 11/2/0)
Loader compaction          +44.7                 +36.6                 ``kept_count[7]`` to ``wr_data[9]`` (14, 11/4/0)
Clock-gate enables         +32.0                 +8.8                  ``u_sync.stage2`` to ``u_level2_gate`` (6, 2/4/1)
Any                        -2.7                  +1.5                  ``u_config.field_max[12]`` to reader 6 ``y_above[10]``
=========================  ====================  ====================  ==========================================================

Not met, not checked
--------------------

- The west and east port registers lay +4.4 to +12.5 and -3.3 to -0.9 ps
  from the mean after the tree, within the plan's target of 25 ps (finding
  F2), but the whole port-register window, the chain ends included, read
  27.7 ps after the tree, over that target, and 37.1 ps at sign-off,
  within the limit of 40 ps. It is set by ``gen_copy[2].u_reader.c_key[7]``, a chain's first
  flop behind reader 2's clock gate, whose leaves arrive early; the tree
  moved it to the leaf of that gate nearest the mean within 30 um.
- The band's hottest M2 window at global route reads 87.7%, over the design
  review's 85%, with no overflow.
- The analysis figures above (histogram, classes, breakdown, band, spare,
  Vt and layout figures) were made by hand on the release build after
  ``make signoff`` ended its layout stages. They are records, not checks of
  the release.
