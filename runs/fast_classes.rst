Speed grade: paths by class at 800 ps
======================================

This record holds the synthesis run that chose where the speed grade's one
spare latency edge goes, the size that followed, and the cause of the lower
reader-to-level-2 margin of ``ocg_lp``, which the same class must make up here.

Synthesis by class
------------------

Revision A's RTL was synthesized with ``FIFO_DEPTH`` 8 against 800 ps, with
RVT, LVT and SLVT all open to ABC (``SYNTH_VTS="RVT LVT SLVT"`` with the speed
grade's ``flow/synth/synth.tcl``). ``flow/check/path_classes.tcl`` timed the
netlist at SS with ideal clocks and no wires under the speed grade's
functional constraints, and gives the worst path of each class:

=========================  ==========  =====  ============  ==============================================================
Class                      Slack (ps)  Depth  Vt R/L/SL     Worst path
=========================  ==========  =====  ============  ==============================================================
West compare               +4.5        11     11/1/0        ``west_data[23]`` to ``u_west_if.entry0_in_range[0]``
SRAM read                  +29.3       13     11/2/0        ``gen_copy[2].u_sram.u_ram/rd_out[5]`` to ``word_gaps[4]``
Reader word buffer         -0.4        17     11/2/5        ``c_mid[0]`` to ``word_data[102]`` in reader 0
Reader candidates          +98.4       15     13/3/0        ``x_min[4]`` to ``c_bound`` in reader 1
Leaf heads to level 2      +75.4       16     11/2/4        reader 3 ``leaf_head[30]`` to ``gen_level2[1]`` FIFO A
Level 1 loop (leaf pop)    +41.8       15     11/2/3        reader 3 ``leaf_head[30]`` to reader 2 ``leaf_head[21]``
Level 2 loop               +126.3      15     11/2/3        within ``gen_level2[1]``
Level 2 to level 3         +139.5      16     10/2/5        ``gen_level2[0]`` FIFO A to ``u_level3`` FIFO A
Level 3 loop               +103.2      16     8/4/5         within ``u_level3``
Level 3 to root            +148.5      14     8/3/4         ``u_level3`` to ``u_root`` FIFO A
Root loop                  +40.2       15     14/2/0        within ``u_root``
Root to slot assigner      +126.5      14     11/2/2        ``u_root`` FIFO A to ``u_slot_assigner.entry0[10]``
Slot keep                  +126.5      14     11/2/2        as above
Slot increment             +127.5      14     10/3/2        ``out_slot`` to ``k_base_plus[19]``
Loader compaction          +160.2      14     10/2/3        ``load_slot`` to ``word_index[6]``
Clock-gate enables         +291.7      10     6/2/3         ``u_east_if.ended[0]`` to ``u_loader_gate`` ENA
=========================  ==========  =====  ============  ==============================================================

These figures carry no wire and no clock tree, so they rank the classes
rather than predict their routed slack. Two classes stand apart. The SRAM
read keeps only 29 ps although ABC left it on RVT, because 240 ps of its path
is the macro's derated clock-to-output, which no Vt changes, and the pin
wires from the macro's left edge come on top at placement. In release 1.3
the worst endpoints of ``ocg_compact`` were these reader word gaps at
+10.2 ps against 943 ps, which is about -133 ps at 800 ps before any gain.
The reader word buffer is the candidate register's free flag selecting the
buffer's shift across 210 flops. It is a one-cycle loop, since a second
cycle there would cost a key a cycle.

Spare latency edge
------------------

The spare edge goes to the SRAM read. Each reader registers the macro's read
word once (``arriving_data``) and forms the row-neighbour flags from that
register, so the macro and its pin wires have a cycle to themselves. The
edge is entered in the specification's latency table as edge 5. Every other
class is left to close without a stage, by Vt and sizing at placement.

The change lives in the speed grade's own reader, ``fast/rtl/ocg_reader.sv``.
The read credit now counts the word in the new register, so a reader still
holds at most three words. The bench, unchanged, passes with a tile latency
of 14 cycles and 917 records per 1000 cycles at depth 8, and the throughput
run gives 915 at depth 4.

A look-ahead of the candidate free flag (the none and one pending counts
registered from the candidates' next state) was also synthesized and placed
beside the plain version. It moved the worst synthesized path from the word
buffer to the flag's own next state (-61.2 ps on ``y_max`` to ``c_one``), and
at placement both versions came within 0.5 ps of each other (-3.8 and
-4.2 ps WNS). It was not kept.

Size
----

With the added register the speed grade synthesizes to these sizes
(``make fast-synth`` with ``FIFO_DEPTH`` set on the command line):

=====  ======  =======
Depth  Cells   Flops
=====  ======  =======
8      52,460  9,304
7      50,832
6      49,390
5      47,944
4      45,655
=====  ======  =======

Depth 5 comes nearest the 48,000-cell estimate, so ``ocg_fast`` uses it.

Placement with ideal clocks
---------------------------

The first placement of the speed grade (revision A's floorplan and scripts,
the speed grade's netlist at depth 5) ends at -3.8 ps WNS and -51.9 ps TNS at
SS with ideal clocks. ``flow/check/path_classes.tcl`` on that database, with
placement parasitics:

=========================  ==========  ============
Class                      Slack (ps)  Vt R/L/SL
=========================  ==========  ============
West compare               +58.1       0/13/0
SRAM read                  +451.0      1/1/0
Reader word buffer         -3.8        14/3/0
Reader candidates          -1.9        15/2/0
Leaf heads to level 2      -1.1        13/4/0
Level 1 loop (leaf pop)    -1.5        14/3/0
Level 2 loop               +5.4        12/5/0
Level 2 to level 3         +6.8        13/5/0
Level 3 loop               -3.4        14/3/0
Level 3 to root            +19.6       11/5/0
Root loop                  +3.9        11/5/0
Root to slot assigner      +5.4        13/4/0
Slot keep                  -0.1        13/4/0
Slot increment             +64.7       7/4/0
Loader compaction          +3.8        10/5/0
Clock-gate enables         +69.3       6/5/0
=========================  ==========  ============

Placement repair leaves every class within a few picoseconds of zero, with
LVT taken where it was needed. The west inputs close by 58 ps with ideal
clocks on LVT alone, so no SLVT was put on the compare cone in synthesis.

Reader-to-level-2 margin in ``ocg_lp``
---------------------------------------

Release 1.3 left untraced why ``ocg_lp``'s worst endpoints were level-2 FIFO A
entries launched from reader 0's leaf head. Both routed databases of that
release were timed at SS in func mode with their sign-off parasitics, which
reproduced the sign-off slacks (4.81 ps and 10.24 ps worst).

============================  =============  =================
Worst FIFO A path (ps)        ``ocg_lp``     ``ocg_compact``
============================  =============  =================
Slack                         4.8            16.1
Launch insertion (late)       531.0          378.0
Capture insertion (early)     437.5          306.8
Skew after CRPR               -73.9          -53.6
Data path                     812.0          814.2
Logic stages and repairs      12 + 1         12 + 1
Wire delay                    32.6           30.1
============================  =============  =================

The data paths match, so the clock tree explains the 11 ps. In ``ocg_lp``
reader 0's gate drives the derivative's four inner gates as well as a
subtree whose 317 flops sit behind two delay buffers and a tree buffer
(90 ps), and six delay buffers ahead of the level-2 gate add 142 ps. Reader 0
lies 85 um from the level-2 FIFO in ``ocg_lp`` and 94 um in ``ocg_compact``,
the cone is almost all RVT in both, and Vt and placement do not explain the
difference. The two ``c_bound`` endpoints are a different class, reached
from inside the reader and not from a leaf head, and lost their margin to
placement (a register 38 um from its cone in reader 6) and two more logic
levels (reader 0). For the speed grade this points at the tree: fewer gated
levels between the root and both ends of this class and a shorter insertion,
with Vt on the cone, which placement repair now takes (LVT) in the table
above.

Revision A's routed classes at 943 ps
-------------------------------------

For comparison, ``flow/check/path_classes.tcl`` timed revision A's final
database of release 1.3 with its sign-off parasitics at SS and propagated
clocks, under revision A's constraints. The session reads the worst path
5.1 ps below sign-off (-2.7 against +2.4 ps), so the figures rank classes
rather than restate sign-off:

=========================  ==========  ============
Class                      Slack (ps)  Vt R/L/SL
=========================  ==========  ============
West compare               -2.7        10/1/2
SRAM read                  +8.7        7/1/3
Reader candidates          +23.6       14/2/0
Leaf heads to level 2      +34.1       14/2/0
Level 1 loop (leaf pop)    +24.7       14/2/0
Level 2 loop               +22.6       15/2/2
Level 2 to level 3         +22.8       14/2/1
Level 3 loop               +54.1       13/2/1
Level 3 to root            +35.9       12/2/1
Root loop                  +40.5       12/2/1
Root to slot assigner      +30.3       12/2/0
Slot increment             +64.1       13/2/0
Loader compaction          +44.7       12/2/0
Clock-gate enables         +32.0       5/2/4
=========================  ==========  ============

At 943 ps the SRAM read (reader 5's ``word_gaps[7]`` from ``rd_out[13]``)
sits next to the west compare at the bottom, which supports giving the
spare edge to it.
