Trials of the 256x32-memory derivative
======================================

Each trial was built from the derivative's netlist (49,411 cells,
``FIFO_DEPTH`` 8) on the same floorplan, made by ``make ram32-floorplan`` at
commit 744e0b9: revision A's die, the five channel columns of the first
floorplan with 20.0 um channels, and two M5 strap pairs over every macro.
Trial 1 ran at ``THREADS=8`` in ``build/ram32``. Trials 2 to 4 ran at
``THREADS=6`` in a build folder of their own with the trial's placement
script standing in, and were not taken past placement. The figures are the
flow's own stage reports and ``make ram32-plan-check``, ``make
ram32-classes`` and ``make ram32-band`` run on the trial's database.

Floorplan
---------

With eighteen macros at 7.0 mW and the logic at 26.3 mW on revision A's bump
plan, the floorplan drop read 1.42% on VDD and 1.39% on VSS, under the 2.5%
at which the plan falls back to denser straps over the macro rows, so the
macro rows keep revision A's M5 pitch of 5.4 um. The first strap offset gave
some macros a single pair, because pdngen drops a strap that falls in the
halo of the back-to-back neighbour. At an offset of 1.4 um both pairs lie at
least a halo inside each macro's edges, and every macro takes two pairs of
each rail.

Reader placement
----------------

The plan puts each reader in its own channel, and what the channel's rows
can't hold at the channel's mouth. The plan check holds 90% of each reader's
registers (the cells that flat synthesis names after the reader) to the
channel and the 10 um of band in front of it.

======  ==========================================  ===========  =========  =============  ======================
Trial   Global placement                            Readers in   Band       Setup at       Outcome
                                                    place        density    placement
======  ==========================================  ===========  =========  =============  ======================
1       Revision A's, target density 0.45           0 to 59%     42.0%      -0.5 ps        Classes close, kept
2       Inclusive region over each reader's         99.9%        51.9%      not reached    Detailed placement
        registers, channel and 10 um mouth                                                 failed on 195 buffers
3       Target density 0.70, the channel's plan     46 to 83%    55.3%      +6.9 ps        West column at 0.8%
4       Region over each reader's registers and     92 to 94%    45.1%      -114.5 ps      Classes open
        fan-in cone during global placement only,
        13.08 um mouth
======  ==========================================  ===========  =========  =============  ======================

In trial 1 every channel holds about 38% of its area in cells, near the
block's 40.7%, but the readers lie east of their channels: a reader needs
about 590 um2 after growth, and at the placer's target of 0.45 a channel of
840 um2 holds 378 um2, so each reader spills, and the spill runs along the
rows as well as into the band. The placer treats a region as a fence. In
trial 2 it kept every other cell out of the channels (19 to 27% full) and
put them in the band and the east region (60.8%), and the detailed placer
then could not legalize the repair buffers that global placement had left
inside the regions. Trial 3 packed the cells towards the middle of the die.
Trial 4 assigned each reader's logic by its registers' fan-in cones (about
570 um2 a reader), fenced it during global placement and released the
fences before legalization. The readers then lay in their channels, but the
reader's own word-buffer path, stretched over 55 um of channel and mouth,
read -114.5 ps, the leaf heads to level 2 -49.7 ps, the level 2 loop
-57.2 ps and the write bus -83.1 ps at placement.

Trial 1 is kept, because the plan keeps a floorplan only when its classes
close at placement. Its readers are not where the plan puts them, so ``make
ram32-plan-check`` fails on the nine reader items, and that item stays open.

Paths by class, trial 1
-----------------------

``make ram32-classes`` on trial 1's placed database, at SS with ideal clocks:

==========================  ========  =======================================================
Class                       Slack     Worst path
==========================  ========  =======================================================
West compare                +48.4 ps  ``west_data[23]`` to ``u_west_if.entry0_in_range[0]``
SRAM read                   +37.3 ps  copy 5's low half to its reader's ``word_gaps[7]``
Reader word buffer          +21.5 ps  reader 5
Reader candidates           +59.4 ps  reader 7
Leaf heads to level 2       +7.6 ps   reader 3 to level 2 node 1
Level 1 loop (leaf pop)     +18.1 ps  reader 4
Level 2 loop                +42.5 ps  level 2 node 0
Level 2 to level 3          +66.7 ps
Level 3 loop                +49.8 ps
Level 3 to root             +43.5 ps
Root loop                   +87.0 ps
Root to slot assigner       +59.6 ps
Slot keep                   +21.7 ps  reader 4 to the slot assigner
Slot increment              +59.1 ps
Loader compaction           +17.8 ps
Clock-gate enables          +45.9 ps
Write bus                   +43.4 ps  loader to copy 4's high half ``we_in``
Any                         -0.5 ps   loader to ``u_config.tile_above[31]``
==========================  ========  =======================================================

The west check (``WEST_MARGIN=15``) passed at +48.4 ps on the same database.

Trial 1 to sign-off
-------------------

Trial 1 went on through ``make ram32-final THREADS=8 ROUTE_THREADS=8`` in
``build/ram32`` with the stage inputs of commit ee3e9fd, and ``make
signoff-ram32`` then ran the own checks and the sign-off command. The tree
met setup after its repair, global routing had no overflow, and detailed
routing ended with no DRC marker:

=================================  ===========================================
Stage                              Figure
=================================  ===========================================
Tree, before repair                -267.7 ps setup at SS, -82.8 ps hold at FF
Tree, after repair                 +4.7 ps setup at SS, +10.0 ps hold at FF
Port registers after the tree      16.5 ps from the mean at SS, the west ones
                                   +4.7 to +10.1 ps after it
Global route, after repair         -9.5 ps setup at SS, +6.0 ps hold at FF,
                                   no overflow
Routed, before the ECO             +10.8 ps setup at SS, -5.3 ps hold at FF
ECO and final                      +10.9 ps setup at SS, +5.1 ps hold at FF,
                                   76 cells changed in ``func``, 12 in
                                   ``shift``
=================================  ===========================================

The final stage's row in ``runs/table.csv`` held 14,151 um2 of design area,
which equals the standard cells and macros that ``make ram32-layout-figures``
counts on the final database (7,830.4 and 6,320.2 um2) without the 141.6 um2
of the 4,857 well taps. It now reads 14,292 um2, the area that the final
stage wrote into its summary with the taps counted (``Design area 14292
um^2 58% utilization.`` in its log).

Before its repair the tree missed by -267.7 ps at the clock gates' enables,
whose gates are clocked ahead of their branches, as in revision A. The own
checks passed except ``make ram32-plan-check``, which fails on the nine
reader items above. The sign-off run's first pass failed only ``record``,
because ``runs/signoff.csv`` had no row for the level. ``signoff run
signoff/ocg_ram32.toml -j 12 --record`` on the same build then ended::

   PASS  slack        36 of 36 items passed, 150 s
   PASS  clocks       10 of 10 items passed, 297 s
   PASS  ir           2 of 2 items passed, 501 s
   SIGNOFF PASS ocg_ram32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The plan check was seen to fail on a bad input: ``ram32/tests/plan/pin_over_macro.py``
moves ``scan_in[2]`` back to revision A's offset of 64.284 um, over copy 2's
low half, and the check on that database reports::

   check: FAIL 13 north pins clear of the 10 north macro spans (over a macro: scan_in[2])

``make views-ram32`` then wrote the derivative's views into
``build/ram32/views/ram32``. Its checks read them back, timed the block as a
black box against the port budgets with no group missing at SS or FF, and
timed the netlist flat with its SPEF: setup +10.9 ps at SS and hold +5.1 ps
at FF in ``func``, as sign-off read.

Second build at the release's thread counts
-------------------------------------------

``make signoff-ram32 THREADS=4 ROUTE_THREADS=8`` from a clean clone at
commit bb92d55, beside the lock folder, repeated every stage figure of the
first build, from placement (-0.5 ps) through the tree (+4.7 ps), global
route (-9.5 ps) and the routed database (+10.8 ps, -5.3 ps of hold before
the ECO) to the final stage. Its sign-off run, without ``--record``, ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ocg_ram32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

so its figures equal the row that the first build recorded. The target ended
with status 2, because ``make ram32-plan-check`` fails on the nine readers.

``ocg_ram32`` against revision A
--------------------------------

Release 1.5's build, from a clean clone at commit bf761a0, recorded equal
sign-off figures for both levels, and ``make figures-ram32`` and ``make
figures-a`` printed equal values for the rows below that they read, revision
A's routed classes included (*Release 1.5*).

Revision A's figures are release 1.4's build (commit e46f550), its routed
classes release 1.3's. Slack, port registers, slew, drop, power, wire length,
coverage and mutants come from the sign-off runs of ``signoff/ocg.toml`` and
``signoff/ocg_ram32.toml``. Cells, buffers and utilization come from ``make
ram32-layout-figures`` (``flow/check/layout_figures.py`` and its stand-in),
the Vt mix from ``make ram32-vt-check``, leakage from
``flow/check/power_breakdown.py`` on the sign-off run, spare groups from
``make ram32-spare-check``, the band from ``make ram32-band`` on each
global-route database, the write bus from ``ram32/flow/check/write_bus.py``
on the same database, insertion from the final stage's clock report, the
west figures from ``make ram32-west-check``, and the classes from
``flow/check/path_classes.tcl`` (the stand-in) with the sign-off
parasitics at SS.

====================================  ==========================  ==========================
Figure                                Revision A                  ``ocg_ram32``
====================================  ==========================  ==========================
Setup, func, SS / TT / FF             +2.4 / +164.8 / +231.7 ps   +10.9 / +169.8 / +236.6 ps
Setup, shift, SS / TT / FF            +6,027 / +6,288 / +6,439    +5,984 / +6,272 / +6,428
Hold, func, SS / TT / FF              +21.6 / +11.9 / +4.4 ps     +27.4 / +13.6 / +5.1 ps
Hold, shift, SS / TT / FF             +21.6 / +11.9 / +4.4 ps     +27.4 / +13.6 / +5.1 ps
Worst setup path at SS                ``west_data[22]`` to the    Reader 2's ``leaf_head[31]``
                                      west compare                to level 2 node 1
Worst hold path at FF                                             ``u_loader.first_word[32]``
                                                                  to copy 4's low half
                                                                  ``addr_in[4]``
Fastest period, setup at SS           940.6 ps                    932.1 ps
West inputs, ideal clocks, placed     not run on revision A       +48.4 ps (at least 15)
West compare class, routed            -2.7 ps (session)           +26.3 ps
Port registers from the mean, SS      35.9 ps (limit 47.2)        21.2 ps
West port registers after the mean    not run on revision A       +13.0 to +21.2 ps at SS
Clock slew at TT                      38.3 ps                     56.0 ps (limit 60)
Insertion at SS                       352.1 to 480.9 ps           324.2 to 456.0 ps
Insertion at FF                       196.0 to 280.9 ps           182.4 to 268.2 ps
Cells, synthesized and final          49,411, 54,953              49,411, 53,911
Flops                                 8,683                       8,683
Clock buffers, hold buffers           1,804, 2,453                1,830, 939
Vt by cells, RVT/LVT/SLVT             79.9/19.6/0.5%              79.4/20.2/0.4%
Vt by area, RVT/LVT/SLVT              55.0/44.7/0.3%              54.5/45.2/0.3%
Leakage at TT, block and cells        1.195 mW, 34.6 uW           2.354 mW, 34.2 uW
Power on the workload                 89.23 mW                    152.39 mW
Macros (fixed budget and Liberty)     63.01 mW                    125.88 mW
Rest of the block                     26.22 mW                    26.51 mW
IR drop, VDD and VSS                  1.40%, 1.10%                1.36%, 1.38%
Utilization planned, placed, final    52.0, 55.7, 57.7%           52.0, 55.3, 57.4%
Channel density, final                not comparable              39.8 to 41.0%
Band density, final                   not read                    45.1%
Band at global route, M2 to M7        89.3, 79.2, 88.1, 50.9,     88.0, 76.5, 85.9, 49.3,
hottest window                        86.8, 63.6%                 90.0, 63.6%
Write bus guides in the band          not read                    16.6% of 36,011 um
Spare groups, area, farthest cell     115, 2.52%, 14.2 um         110, 2.45%, 11.7 um
Chain lengths                         1,099 to 1,100              1,099 to 1,100
Wire length                           368,383 um                  376,099 um
DRC beyond a stock block              0                           0
Throughput at depth 4, bench          927, 930                    927, 930
Tile latency                          13 cycles                   13 cycles
Coverage lines, branches              99.7%, 99.7%                99.7%, 99.7%
Mutants, control mutants              29 of 30, 20 of 20          29 of 30, 20 of 20
====================================  ==========================  ==========================

The derivative's power is the plan's estimate: its logic draws what revision
A's does, and its macros twice as much, because the kit's typical-only view
charges each half the full clock-pin energy and the fixed budget counts
eighteen macros. The drop reads 1.36% and 1.38%, below the plan's 2.4 to
2.8%, which scaled revision A's drop by the current alone, and close to the
floorplan estimate of 1.42% and 1.39%. Its worst points lie at macros, at
copy 3's high half on VDD and copy 2's low half on VSS. The hold buffers fall from 2,453 to 939 with the speed grade's stitching
along the clock branches.

Worst path of each class, routed
--------------------------------

=========================  ====================  ====================
Class                      Revision A, ps        ``ocg_ram32``, ps
=========================  ====================  ====================
West compare               -2.7                  +26.3
SRAM read                  +8.7                  +12.1
Reader word buffer         +8.7                  +12.1
Reader candidates          +23.6                 +21.2
Leaf heads to level 2      +34.1                 +10.9
Level 1 loop (leaf pop)    +24.7                 +26.5
Level 2 loop               +22.6                 +22.8
Level 2 to level 3         +22.8                 +55.6
Level 3 loop               +54.1                 +31.6
Level 3 to root            +35.9                 +36.6
Root loop                  +40.5                 +74.5
Root to slot assigner      +30.3                 +51.6
Slot keep                  +30.3                 +30.2
Slot increment             +64.1                 +35.8
Loader compaction          +44.7                 +56.1
Clock-gate enables         +32.0                 +43.3
Write bus                  not a class           +76.0
Any                        -2.7                  +10.9
=========================  ====================  ====================

The leaf heads into level 2 set the derivative's worst path, as the plan
expected: each leaf head now crosses from its reader, which lies east of its
channel, to a level-2 node in the band, and reader 2's head to level 2 node
1 reads +10.9 ps. The SRAM read and the word buffer share one path, from
copy 3's low half to its reader's ``word_gaps[6]``.

Endpoint setup slack at SS
--------------------------

``python3 flow/check/slack_histogram.py func:SS`` on revision A's sign-off
folder of release 1.4 and this build's:

===============  ===========  ==============
Setup slack, ps  Revision A   ``ocg_ram32``
===============  ===========  ==============
0 to 10          5            0
10 to 20         11           15
20 to 50         391          477
50 to 100        2,066        2,506
100 to 200       3,087        2,480
200 to 400       3,106        3,396
400 and over     9,495        9,372
Endpoints        18,161       18,246
Worst            2.4          10.9
Median           501.5        479.8
===============  ===========  ==============

Reader map of floorplan 1
-------------------------

``ram32/flow/check/reader_map.py`` reads a placed database and, for each
reader, gives the share of each register group in its channel and mouth, the
group's distance from the copy's read pins and from the reader's level-1
node, and the units at the far end of the paths of the registers that lie
outside. A level-1 node has no registers, so its position is the centre of
the unnamed logic between its two readers' leaf heads and the level-2 FIFO
that it fills (the root's registers for reader 4). It was run on release
1.5's placed database of floorplan 1 (commit bf761a0):

======  =====  =====  ====  =========  ====  =========  =============
Reader  Row    Held   Word  Leaf FIFO  Tile  Candidate  FIFO centroid
                      held  held       held  held       east of the
                                                        channel, um
======  =====  =====  ====  =========  ====  =========  =============
0       north  45%    98%   0%         81%   0%         -30.1
1       south  44%    99%   0%         77%   0%         -29.9
2       north  57%    100%  7%         83%   100%       +25.5
3       south  59%    99%   15%        80%   100%       +24.2
4       north  46%    100%  0%         80%   12%        +29.6
5       north  50%    100%  0%         91%   30%        +37.7
6       south  37%    97%   0%         39%   2%         +41.0
7       north  20%    61%   0%         4%    0%         +67.5
8       south  0%     0%    0%         0%    0%         +64.7
======  =====  =====  ====  =========  ====  =========  =============

The groups are the word buffer (214 registers), the leaf FIFO with its head
and pointers (298, 43% of a reader's registers), the tile settings (109 to
130), the candidates (42 to 44) and the control flops (9). The map shows
that the channel width is not what moves the readers:

- The word buffer stays beside its read pins in seven readers (97 to 100%).
  In the south row it sits 11 um from its read pins and so 26 to 42 um from
  the band, because the read pins face the die edge.
- The leaf FIFO leaves its channel in every reader. Its centroid lies 24 to
  68 um along the band from its channel, towards its level-1 node. The nodes
  themselves lie 37 to 68 um east of their columns, for example the node of
  readers 0 and 1 at x 75.6 um against its column at 38.7 um, and the node
  of readers 7 and 8 at (209.9, 25.7) um, in the empty fifth place of the
  south row.
- The candidates follow the FIFO, and the tile settings stay with the word
  buffer where there is room.
- Of the paths from the registers outside their channel, 87 to 97% end on
  the reader's own registers and 1 to 5% on the loader, the configuration or
  a neighbouring reader. A reader leaves as a group behind its FIFO, and no
  other unit pulls it.
- Readers 7 and 8 moved whole into the south row's empty fifth place.

Floorplan 2 therefore holds the leaf FIFO at the mouth and turns the south
row's read pins to the band. It keeps the channel width and the columns.

Floorplan 2 at placement
------------------------

Each trial ran ``make ram32-place THREADS=8`` from the derivative's netlist
in a build folder of its own, with the south row flipped (MX and R180) and
every other floorplan setting as in floorplan 1. ``make ram32-plan-check``,
``make ram32-classes`` and the reader map were run on each placed database.

======  ===========================================  ===========  ==========  ========  ===========
Trial   Reader registers                             Readers in   Channel     Band      Setup at
                                                     place        density     density   placement
======  ===========================================  ===========  ==========  ========  ===========
5       Leaf FIFO fixed at the mouth, 3 um into the  45 to 85%    37.6 to     45.6%     -4.2 ps
        channel and 7 um into the band                            39.1%
6       Word buffer fixed beside its read pins,      100%         42.6 to     48.6%     -4.5 ps
        leaf FIFO fixed in the band at the mouth,                 47.5%
        the rest pulled into the channel after
        global placement
7       As trial 6, with the leaf head in the        100%         42.2 to     48.8%     -4.3 ps
        FIFO's rows deepest in the band and chain                 47.9%
        3's scan pins at 114.924 um
8       As trial 7, the pulled registers fixed on    87.1 to      not read    not read  -83.6 ps
        free sites and the rest placed again from    100%
        where it stood
9       As trial 7 without the pull, the tile        89.2 to      43.6 to     49.4%     -4.1 ps
        settings fixed in every third channel row    100%         45.2%
        17 to 40 um beyond the band
10      As trial 9, the candidates fixed between     95.5 to      44.7 to     49.8%     -4.3 ps
        the word buffer's faces 0.5 to 8.5 um        99.6%        46.5%
        beyond the band
11      As trial 10, with the leaf FIFO in the       100%         52.9 to     40.6%     -1.8 ps
        channel 0 to 16.5 um from the band between   (plan        53.5%
        the word buffer's faces, the candidates      check PASS)
        16.5 to 21.5 um and the tile settings 22 to
        40 um from the band
======  ===========================================  ===========  ==========  ========  ===========

In trial 5 the FIFO stayed where it was fixed, but the word buffer left
instead (0.5% held in readers 0, 1, 4 and 8) for the emptier west column
(26.0% full) and east region, while other logic filled the channels to
their 38% share. The fixed FIFO rows took the channel rows beside the read
pins, and the placer spread the word buffer away from them.

Trial 6 fixed each word bit's three entries in the row beside the bit's read
pin, the low half's bits on the channel's west face and the high half's on
its east face, and moved the FIFO wholly into the band, 9.2 to 9.5 um deep.
After global placement 40 to 175 of each reader's other registers lay
outside and were moved to the nearest point of the channel before detailed
placement. Every reader item of the plan check passed, and the map read 100%
of each reader's registers in its channel and mouth, with the level-1 nodes
at their columns for columns 1 and 2 (x 40.9 and 81.2 um). The plan check
failed on chain 3 only, whose flops now end at x 117.5 um, short of its scan
pins at 118.0 um.

========================  ==========  ==========  =========  =========
Class at placement, ps    Trial 1     Trial 5     Trial 6    Trial 7
========================  ==========  ==========  =========  =========
SRAM read                 +37.3       +45.1       +80.0      +86.9
Reader word buffer        +21.5       -1.0        +0.6       -1.8
Reader candidates         +59.4       -0.9        +17.4      +2.7
Leaf heads to level 2     +7.6        +25.8       -2.8       -1.5
Level 1 loop (leaf pop)   +18.1       +0.2        +15.1      -0.4
Level 2 loop              +42.5       +31.5       -3.2       -1.7
Slot keep                 +21.7       +5.6        +4.6       +2.4
Write bus                 +43.4       +89.4       +63.7      +45.8
Clock-gate enables        +45.9       +131.8      +153.2     +73.1
West compare              +48.4       +36.3       +36.9      +35.5
Any                       -0.5        -4.2        -4.5       -4.3
========================  ==========  ==========  =========  =========

With the readers held, each level-2 node joins the heads of two columns
73 um apart (columns 1 and 3, 2 and 4), and its loop of 18 cells, 17 of them
RVT before any repair, reads -3.2 ps in trial 6.

Trial 7 put the 36 leaf-head registers in the FIFO's rows deepest in the
band, nearest the level-1 node, and moved ``scan_in[3]`` and
``scan_out[3]`` from 118.0 to 114.924 um, still over the channel of copies 5
and 6, in order after ``scan_en`` and 2.6 um inside chain 3's strip. ``make
ram32-plan-check`` then passed every item, the nine readers included, and
the west inputs closed by +35.5 ps (at least 15). The reader's own classes
and the level-1 and level-2 loops read -1.8 to +2.7 ps with ideal clocks and
RVT logic, short of closing by class, where trial 1 had 7.6 to 59.4 ps. The
worst path (-4.3 ps) runs from the loader to the west compare. Floorplan 1's
worst path went from -0.5 ps at placement to +4.7 ps after the tree's
repair, so trial 7 went on to routing with these classes open, as the best
of three placements.

Global routing of trial 7's tree, with 50 congestion rounds, had not
cleared its overflow after 39 rounds and was stopped. A global route of
three rounds on each placed database, with the flow's layer adjustment,
shows the cause:

=========  ===========  ==============  ================  ===============
Placement  HPWL, um     Global route    Usage, M2 to M7   Overflow after
                        wire, um                          three rounds
=========  ===========  ==============  ================  ===============
Trial 1    291,170      453,558         19.7%             0
Trial 7    430,678      668,370         31.2%             2,166
Trial 8    407,024      619,273         28.6%             1,334
Trial 9    398,610      595,129         27.2%             149
Trial 10   405,594      603,653         27.6%             245
=========  ===========  ==============  ================  ===============

In trial 7 the overflow lay over the macro beside the south row's empty
fifth place (743), in the band at the mouths of columns 1, 2 and 4 (716)
and over the low halves of copies 0, 2 and 3 (639), all on horizontal
layers.
The nets over copy 8's high half run from reader 8's tile registers (for
example ``x_max[9]`` at x 155 um), which the pull had moved into the channel,
to their logic, which stayed 19 to 27 um east in the empty fifth place. The
write bus is not the cause: its nets measure 25,487 um of HPWL on floorplan
1 and 23,649 um on trial 7, and the read nets fall from 14,105 to 7,874 um.
The growth lies in the nets of the readers' registers (43,872 to 122,175 um)
and the rest of the logic (207,706 to 276,980 um).

Trial 8 placed the whole design again from where it stood, with the pulled
registers fixed, so that their logic would follow. That second round is not
timing-driven in the spare script, and the classes fell to -64.2 ps (word
buffer), -65.9 ps (leaf heads), -69.5 ps (level 2 loop) and -75.6 ps (slot
keep), so it was dropped.

Trial 9 dropped the pull and fixed the tile settings (109 to 130 registers a
reader) before global placement instead, in every third channel row from 17
to 40 um beyond the band, so that their logic is placed with them. Every
class but one closed with ideal clocks: word buffer +29.6, candidates +33.2,
leaf heads +18.1, level 1 loop +17.2, SRAM read +61.3, write bus +80.3 and
west compare +52.1 ps, with the level 2 loop at -1.7 ps. The overflow after
three rounds fell to 149. Readers 0 to 3 held 89.2 to 89.5% of their
registers against 90%, so the tree was built (+4.5 ps of setup at SS and
+7.5 ps of hold at FF after its repair, port registers within 26.2 ps of
the mean) but the run was stopped at global routing in favour of trial 10.

Trial 10 also fixed each reader's candidates (42 to 44 registers) in every
other row 0.5 to 8.5 um beyond the band, 4.4 um clear of each channel face.
``make ram32-plan-check`` passed every item. Its scripts stand in
``ram32/floorplan2``, and ``make ram32-floorplan2-place THREADS=6`` rebuilt
trial 10's placed database byte for byte in a tree of its own, on which
``make ram32-floorplan2-plan-check`` ended::

   check: pass reader 0: 95.9% of its 254 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: PASS

With ideal clocks:

========================  =========  =========
Class at placement, ps    Trial 9    Trial 10
========================  =========  =========
SRAM read                 +61.3      +43.3
Reader word buffer        +29.6      -2.9
Reader candidates         +33.2      +10.6
Leaf heads to level 2     +18.1      -3.5
Level 1 loop (leaf pop)   +17.2      +6.7
Level 2 loop              -1.7       -4.3
Slot keep                 +16.1      +46.4
Write bus                 +80.3      +28.3
Clock-gate enables        +33.2      +78.3
West compare              +52.1      +45.5
Any                       -4.1       -4.3
========================  =========  =========

Trial 10 went on through the tree (``make ram32-final THREADS=8
ROUTE_THREADS=8``). The tree's repair met setup at SS by +2.8 ps but left
hold at FF at -12.2 ps for the later stages, and it missed the port
registers. The west column holds only 11% of its area in cells, so the tree
offered the west port registers no tap between 303.9 ps (a leaf-split net,
-30.0 to -9.7 ps from the mean) and 334.9 ps (``clknet_2_3_0``, +37.2 to
+57.4 ps), and the script took the later one with its fastest driver. The
first flop of chain 1, ``u_config.offset_enable[33]``, which takes
``scan_in[1]`` through 11 hold buffers, stayed on a leaf 77.8 ps after the
mean at SS and 65.1 ps at FF::

   cts: west port registers driven by BUFx16f_ASAP7_75t_L, +37.2 to +57.4 ps from the mean at SS
   clock: core_clk at slow, insertion 353.1 to 509.1 ps, mean 389.1 ps, skew 156.0 ps, port registers within 77.8 ps of the mean (limit 47.2, u_config.offset_enable[33]_reg/CLK)

Both miss the port-register limit of 47.2 ps, which no later stage changes,
so trial 10 cannot pass sign-off as built. Trial 9's tree had put the west
port registers at -0.8 to +25.7 ps from the mean with the earlier tap.

Global routing of trial 10's tree ran all 50 congestion rounds and stopped
with the overflow left::

   M4              524402        160306           30.57%             7 /  0 / 192
   Total          3120877        984989           31.56%            20 / 13 / 517
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 517, 407 are horizontal overflow in the band, 189 at x 60 to 70 um
and 205 at x 150 to 160 um, over the whole band height, at the mouths of
columns 2 and 4. There each column's two leaf FIFOs take 19 of the band's
26.2 um, and the band's east-west wires, among them each level-2 node's
wires between columns 2 and 4, pass through the 7 um between them. Floorplan
2 as built in trial 10 is therefore not routable, and it is not adopted.

The split that put chain 1's first flop late was one of seven, and it hung
on a root delay net (``delaynet_3_core_clk``), not a leaf. With the split
held to leaf nets (``ram32/floorplan2``), the tree on trial 10's placement
split two leaves only and tapped the west port registers at +7.3 to
+27.5 ps from the mean, but chain 1's last flop,
``u_config.offset_enable[32]``, then read 70.2 ps from the mean at SS, so the
chain ends remain open as well.

Trial 11 is the second attempt. It keeps the band for the level-1 nodes and
the east-west wires and puts the whole reader in its channel: the word
buffer beside its read pins as before, the leaf FIFO with its head nearest
the band in the channel's rows 0 to 16.5 um from the band, between the word
buffer's two faces (4.4 um clear of each), the candidates beyond it (16.5
to 21.5 um) and the tile settings in every third row from 22 to 40 um.
``make ram32-plan-check`` passed every item, the channels fill to 52.9 to
53.5% and the band falls to 40.6%, and the global route of three rounds on
its placed database left 4 overflow (639,653 um of wire), against 245 for
trial 10. With ideal clocks every class closes but the leaf heads:

========================  =========  =========
Class at placement, ps    Trial 10   Trial 11
========================  =========  =========
SRAM read                 +43.3      +47.5
Reader word buffer        -2.9       +8.2
Reader candidates         +10.6      +28.3
Leaf heads to level 2     -3.5       -1.7
Level 1 loop (leaf pop)   +6.7       +2.2
Level 2 loop              -4.3       +31.5
Slot keep                 +46.4      +24.8
Write bus                 +28.3      +131.0
Clock-gate enables        +78.3      +89.7
West compare              +45.5      +43.7
Any                       -4.3       -1.8
========================  =========  =========

Its placement measures 454,162 um of HPWL, more than trial 10's 405,594
um, because the read nets and the reader's own nets grow (14,389 and
140,382 um) while the band empties. ``ram32/floorplan2`` now holds trial
11's scripts. Its reserve step, run on trial 11's scan database in the
tree of ``make ram32-floorplan2-tree``, wrote trial 11's database byte for
byte. The trial was placed at ``THREADS=6``, and its tree and routing were
started from that placement with the tree script of trial 10, at
``THREADS=8``.

The first global route cleared its overflow (0 after 11 rounds, 667,212 um),
but the rest did not hold:

===================================  ====================================
Stage of trial 11                    Figure
===================================  ====================================
Tree, after repair                   -33.9 ps setup at SS, -17.1 ps hold
                                     at FF
Port registers after the tree        53.5 ps from the mean at SS (limit
                                     47.2), the west ones +39.3 to +53.9 ps
Global route, before repair          -145.5 ps setup at SS
Global route, after repair           -81.2 ps setup at SS (TNS -4,252 ps),
                                     -15.3 ps hold at FF, no overflow
Band, hottest 5.4 um window          M2 95.7%, M3 94.9%, M6 94.8%
                                     (floorplan 1: 88.0%, 76.5%, 90.0%)
===================================  ====================================

The worst paths after repair run from reader 8's ``c_mid[2]`` to its
``word_data[191]`` (-81.2 ps) and from ``u_config.field_max[30]`` to reader
3's ``x_above[10]`` (-75.5 ps): the candidates now sit 16.5 to 21.5 um from
the band, above the word buffer's rows, and the tile settings 22 to 40 um
deep, far from the configuration's broadcast. With setup 81 ps short and the
band's hottest M2 window at 95.7% against the gate of 88.0%, detailed routing
was not started, and the second attempt is dropped at global route.

Holding the readers in their channels costs wire: every floorplan 2
placement up to trial 11 routes about 30% more wire than floorplan 1 (603,653 against
453,558 um in trial 10), because the configuration's broadcast nets now
reach into nine channels, up to 40 um from the band, where floorplan 1's
readers lay together along the band.

Trials 12 to 16 are the third attempt. They keep trial 11's holds and meet
what the first two attempts left: the channel held the reader's registers
but not its logic. A reader takes 590.6 um2 after growth, and its channel
and 10 um mouth 1,040 um2, so it fits there only at a density of 0.57 or
more, while global placement spread at revision A's 0.45. Trial 11's
placement, rebuilt with ``make ram32-floorplan2-place THREADS=4`` (setup
-1.8 ps at placement, as recorded), was measured for the cells on a net with
one of a reader's registers (its first-level logic): 14 to 23% of each
reader's lay outside its channel and mouth, 22.4% of reader 8's in the south
row's empty fifth place. Its tree and a global route of it showed the cost.
The worst path at global route, -118.1 ps before repair, ran from reader 8's
``c_mid[2]`` to its ``word_data[122]``, whose multiplexer stood 17 um from
the register, across the high half, and whose clock arrived 69.5 ps before
the launching register's. The tree measured the west port registers at
+12.3 to +26.9 ps from the mean on one tap, then ended its search on another
at +41.3 to +55.9 ps, past the limit of 47.2 ps, because the search keeps
the last tap that it tried.

Each trial ran ``make ram32-floorplan2-place THREADS=4`` in a build folder
of its own (``build/ram32_floorplan2`` for trial 12, then
``RAM32_FP2=build/ram32_fp2b`` and so on), from the derivative's netlist,
and then ``make ram32-floorplan2-route THREADS=4 ROUTE_THREADS=8``, stopped
once its global route stood. Each ran on ``ram32/floorplan2`` as it stood
then, with the change that its row names; only trial 15's scripts are
committed. Trial 12's tree stage stopped on the port-register limit, so its
global route was run by hand, with ``flow/route/global.tcl``, on the tree's
repaired database. ``make ram32-floorplan2-plan-check``, the class script
(``flow/check/path_classes.tcl``) and the band script
(``flow/check/band_usage.tcl``) were run on its databases, except the class
script on trial 13, whose column gives the placement stage's worst path, the
same figure with ideal clocks:

=====  ==========================================  ==========  =========  ===========  ==========  =========
Trial  Change                                      Plan check  Any class  Tree, after  Global      Band M2,
                                                               at         repair,      route,      hottest
                                                               placement  setup/hold,  after       window
                                                                          ps           repair, ps
=====  ==========================================  ==========  =========  ===========  ==========  =========
12     Target density 0.70, the channel's; the     4 chains    -1.2;      +3.1/+2.1,   -7.9/-2.6   94.7%
       tree keeps the tap that measured best       fail        west       chain 0's
                                                               compare    ends +75.3
                                                               +5.7       (47.2)
13     As 12, the west interface's registers       4 chains    +1.8       +3.9/+7.7    -2.6/-1.6   93.0%
       fixed beside its pins, chain ends may       fail
       move to a port leaf (reach 60 um), scan
       pins moved to trial 12's strips
14     Target density 0.60, scan pins moved to     PASS        +6.4       +5.3/+7.0    -12.9/+1.8  90.1%
       trial 13's strips (the clock and scan
       control pins 7.6 um west)
15     As 14, the leaf FIFO spread over 0 to 22    PASS        +4.1       +0.2/+3.8    -2.5/+0.6   89.2%
       um from the band, candidates 22 to 27 um,
       tile settings 28 to 42 um
16     As 15, each level-2 node's registers fixed  PASS        -1.8       +5.2/+9.9    -15.9/+3.4  92.5%
       in the band between the crossings of
       columns 2 and 3 (node 0) and 3 and 4
       (node 1)
=====  ==========================================  ==========  =========  ===========  ==========  =========

``runs/table.csv`` holds the trials' stage figures, rows ``ram32_trial12``
to ``ram32_trial16``.

Trial 12 held 96.0 to 99.5% of each reader's first-level logic in its
channel and mouth, and its tree's repair met setup at SS by +3.1 ps and hold
at FF by +2.1 ps, where trial 11's had missed by -33.9 and -17.1 ps. At 0.70,
though, the west interface followed its loads from the nearly empty west
column to x 92 um, 80 um from its pins, and the west compare fell to +5.7 ps
with ideal clocks (at least 15). The chains' strips, which split the flops
into equal counts from west to east, moved, so that four chains' scan pins
lay outside their strips. The tree stopped on the port-register limit:
chain 0's end flops, spares at the west column's corners, found no leaf
within the 30 um reach and stayed +64.5 and +75.1 ps from the mean. The
global route (0 overflow, 512,269 um of wire, against trial 11's 667,212)
left setup at -7.9 ps after repair, but the band's hottest M2 window read
94.7%, at the north mouth of column 3. Of the nets with guides in that
window on M2 and M3, 403 reached unnamed cells only, and of the 256 that
reached a named register, 193 were the leaf FIFO ring's.

Trial 13 fixed the west interface's 141 registers in every other row of the
west column beside the west pins before global placement, and its tree let
a chain end move to a port leaf within 60 um: chain 0's ends then hung on
the west port leaves at +4.4 ps, and the port registers lay within 18.3 ps
of the mean. Its global route left setup at -2.6 ps after repair, with the
band's hottest M2 window at 93.0%. Its chain strips had moved again, by the
141 fixed flops, and the scan pins were moved for trial 14.

Trial 14 took the density down to 0.60, the first step of 0.05 above the
reader's bound of 0.57. The plan check passed every item, nine readers at
97.7 to 100% and eight chains, every class closed with ideal clocks (the
west compare +29.7 ps, the leaf heads +8.8 ps), the tree's repair met setup
by +5.3 ps and hold by +7.0 ps with the port registers within 13.6 ps of the
mean, and the global route had no overflow (537,691 um) and -12.9 ps of
setup after repair (TNS -37.4 ps), near floorplan 1's -9.5 ps (TNS -43.4 ps)
in release 1.5. The band's hottest M2 window read 90.1%, at the south mouth
of column 3, where 109 of the 134 nets on M2 that reached a named register
were the FIFO ring's. Between the word buffer's faces the FIFO's rows 0 to
16.5 um from the band were 89 to 91% full, against 46 to 52% in the mouths,
so trial 15 spread the FIFO over 0 to 22 um, where its rows stood at about
80%.

Trial 15's global route left setup at -2.5 ps after repair (TNS -5.3 ps)
and hold at +0.6 ps at FF, with no overflow and 524,649 um of wire (16% more
than floorplan 1's 453,558 um, where trials 10 and 11 routed about 30%
more, since the reader's logic now stays with its registers), and the
band's hottest M2 window fell to 89.2%, now at the crossing of column 3
(115.6, 59.1 um), away from the mouths. The window's cells were unnamed
logic and ten of level-2 node 0's registers; its nets with a named register
were leaf heads (45) and node 0's (26). Global placement had put node 0,
which joins the heads of columns 1 and 3, on column 3's crossing (its
registers' centre at 119.3, 56.1 um), beside that column's level-1 node and
both mouths, 81 um from column 1.

Trial 16 fixed each level-2 node's 160 registers before global placement in
every other band row between two crossings, node 0 between those of columns
2 and 3 (x 85.4 to 102.1 um) and node 1 between those of columns 3 and 4
(x 122.1 to 138.8 um), off any crossing and 55 um from the farther of its
columns. The plan check passed every item (readers 97.1 to 99.7%), and the
classes closed with ideal clocks: leaf heads to level 2 +33.1 ps (trial 15:
+4.1), level-2 loop +69.0 ps, west compare +32.7 ps, write bus +51.5 ps,
clock-gate enables +54.9 ps. The worst path, -1.8 ps, ran from the loader's
``busy[0]`` to the west interface's ``entry0_in_range[0]``, which no class
names. But the node's logic gathered round its fixed registers: the global
route left setup at -15.9 ps after repair (TNS -121.9 ps), and the band's
hottest M2 window read 92.5%, at 130.9, 59.1 um, between the crossings of
columns 3 and 4, where node 1's registers stood. The band readings of trials
12 to 16 (94.7, 93.0, 90.1, 89.2 and 92.5%) had stopped converging, and the
attempt ended there.

The third attempt therefore misses the band gate too. Its best trial, 15,
passes every placement item of the plan (the plan check, the classes and the
west inputs), builds a tree within the port-register limit and routes
globally with no overflow and -2.5 ps of setup after repair, but its band's
hottest M2 window reads 89.2% against floorplan 1's 88.0%, the gate that
floorplan 2 must meet (85% the aim). Floorplan 2 is not adopted. The route
target went on into detailed routing in trials 13 and 14, and both routes
were stopped once the band gate had failed, so no routed figure of
floorplan 2 exists. ``ram32/floorplan2`` holds trial 15's scripts as the
record of the attempt: ``make ram32-floorplan2-place THREADS=4`` in its own
tree rebuilt trial 15's floorplan and every placement database byte for
byte. The cause that stays is the band crossing of each
column: with the readers held, the leaf heads of both rows, the level-1 node
and the level-2 node's east-west buses meet there, in 20 um of a 26.2 um
band, and every trial moved the hottest window from one crossing to the
next rather than below 88%.

The plan check's read-pin item was seen to fail on a bad input: run on
floorplan 1's placed database of release 1.5, it fails on both halves of
copies 1, 3, 6 and 8::

   check: FAIL copy 1 u_ram_high read pins within 42.0 um of the band (at most 17.0)

Not met, not checked
--------------------

- The readers do not lie in their own channels and mouths in the delivered
  layout. ``make ram32-plan-check`` fails on all nine (0 to 59% of each
  reader's registers against 90%), after four placement trials of floorplan
  1, each with a different cause of failure (above).
- Three attempts at the cause were made on floorplan 2, the south row
  flipped, and each missed a gate that keeps a floorplan. The first (trial
  10) held every reader at 95.5 to 99.6% at placement but did not route: 517
  overflow after 50 rounds, 407 of it in the band at the mouths of columns 2
  and 4, beside the fixed leaf FIFOs. The second (trial 11) put the whole
  reader in its channel and routed globally with no overflow, but missed
  setup by 81.2 ps after repair at global route and read 95.7% in the band's
  hottest M2 window. The third (trials 12 to 16) set the placer's density to
  0.60, just above the reader's bound of 0.57, and held the west interface
  beside its pins; its best trial, 15, passes every placement item, meets
  the port-register limit and routes globally with no overflow and -2.5 ps
  of setup after repair, but reads 89.2% in the band's hottest M2 window
  against the gate of 88.0%. So floorplan 1 stays delivered, and the reader
  item stays a listed miss with that best figure and its cause, the band
  crossings where each column's leaf heads and nodes meet.
- No floorplan 2 layout was routed in detail, so no routed figure, DRC or
  sign-off run of it exists.
- The band's hottest M2 window reads 88.0%, within revision A's 89.3% but
  above the 85% of finding D2, and its M6 reads 90.0% against revision A's
  86.8%, which the write bus over the rows adds.
- The write bus is not steered to M6. The router put 83.4% of its guides in
  the macro rows, and 16.6% in the band.
- Clock slew at TT is 56.0 ps against the limit of 60, on a leaf of the
  loader's gated branch (``clknet_leaf_41_loader_clock``, one BUFx8 driving
  eight flops spread over 75 um of the band).
- The throughput and latency figures are those of the RTL, which is revision
  A's but for the wrapper, and gate-level simulation ran only as the sign-off
  command's ``gatesim`` check.
- The analysis figures above were read by hand on this build and are records,
  not release checks.
