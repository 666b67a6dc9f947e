Speed grade trials
==================

Each trial below was built with ``make fast-final`` (or the same stages in a
work tree and build folder of its own) at ``THREADS=4`` and
``ROUTE_THREADS=8``, from the speed grade's netlist at ``FIFO_DEPTH`` 5 with
its read register (*Speed grade: paths by class at 800 ps*). The figures
are the flow's own stage reports unless a line names the sign-off command.

Trial 1: revision A's tree
--------------------------

The first layout ran revision A's stage scripts unchanged under the speed
grade's constraints. It closed timing on the first pass:

=================================  ==================================
Figure                             Trial 1
=================================  ==================================
Placement, ideal clocks            -3.8 ps WNS, -51.9 ps TNS
West inputs at placement           +58.1 ps (LVT from placement repair)
Tree, before repair                -203.3 ps WNS
Tree, after repair                 +1.5 ps setup at SS, +8.1 ps hold at FF
Insertion at SS after the tree     380.3 to 502.1 ps
Port registers after the tree      26.7 ps from the mean at SS
Hold buffers after the tree        2,265 (func) and 2 (shift)
Global route after repair          -9.8 ps setup, -5.7 ps hold at FF
Routed, before the ECO             -24.4 ps setup, -7.4 ps hold at FF
Final                              +4.3 ps setup at SS, +4.7 ps hold at FF
Port registers, sign-off           29.8 ps at SS (``u_east_if.skid_type``)
=================================  ==================================

The sign-off run on it passed 26 checks and failed three::

   FAIL  rtl          5 of 6 items passed, 737 s
           fail registers: 5187 of 8649 registers' next states differ from the RTL: ...
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2/min: 25568 (at least 26112)
   ERROR record       0 of 1 items passed, 0 s

The RTL top still set ``FIFO_DEPTH`` 8, while the netlist was synthesized at
5, so the speed grade's own top now sets 5. The floorplan script sizes the
core from a utilization, and the smaller netlist took the die to 223.344 um
wide, so the speed grade's floorplan settings hold revision A's core at
50.9%. The record row is written by the release run.

Hold buffers by cause
---------------------

On trial 1's tree, the hold buffers were sorted by the pin they protect: 853
of the 1,387 buffer chains end on a scan input, 680 on logic inputs and about
100 on SRAM inputs. Of the 1,045 scan hops between two clock branches (a
gate's output or the free clock), 671 needed a buffer, against 171 of the
7,206 hops within one branch. The chains were therefore stitched one branch
after another within each strip, which cuts the hops between branches from
1,077 to 54 for 12% more flop-to-flop distance (23,216 to 26,032 um).

Trial 2: stitching, SLVT tree and port-register leaves
-------------------------------------------------------

Trial 2 added the stitching by branch, SLVT tree buffers and the port-register
leaves, on trial 1's placement inputs (the narrow die). At the tree:

=================================  ==============  ==============
Figure                             Trial 1         Trial 2
=================================  ==============  ==============
Insertion at SS                    380.3 to 502.1  340.1 to 449.2
Mean insertion at SS               423.2           378.0
Port registers from the mean       26.7 ps         16.7 ps
Hold buffers (func)                2,265           820
Scan-input hold chains             853             194
Setup after repair                 +1.5 ps         +0.8 ps
Hold at FF after repair            +8.1 ps         +10.0 ps
=================================  ==============  ==============

Its first attempt stopped at the tree's constraint check with 305 port
registers unclocked. The leaves made through the database stay off the
timer's clock network until the clock is set again, so the script now sets
the clock propagated once the leaves stand.

Trial 3: revision A's die
-------------------------

Trial 3 is trial 2 on revision A's die with the RTL top at depth 5. At
placement the west inputs kept only +3.5 ps with ideal clocks, against the
15 ps that finding F1 asks (``flow/check/west_margin.tcl``)::

   check: FAIL west input paths at 3.5 ps with ideal clocks, at least 15.0 ps (u_west_if.entry0_in_range[0]_reg/D)

Placement repair leaves every path near zero, and trial 1's +58 ps had been
that placement's chance. The 71 cells on the timed paths from the west
inputs to the in-range flags now go to SLVT in synthesis, as the plan
allows for this cone. After the tree the port-register figure read 35.5 ps,
set by ``gen_copy[2].u_reader.ring[112]``, a chain's last flop, which drives
``scan_out[2]`` and sits on a reader's gated branch.

Trial 4: the west cone on SLVT
------------------------------

With the west cone on SLVT, the west inputs keep +28.0 ps at placement::

   check: pass west input paths at 28.0 ps with ideal clocks, at least 15.0 ps (u_west_if.entry0[4]_reg/D)

Trial 4 also took each chain's first and last flop from the free tree. After
the tree the port registers read 56.6 ps, set by a spare flop that had become
a chain's end, and the west leaves spread from -0.2 to +21.3 ps. The west
port registers reach from x = 2 to 104 um, and leaves cut north to south
spanned that width. Trial 4 was stopped at its routing. Trial 5 cuts the
leaves across the longer side of each group, aims the west side's earliest
register at the mean plus 4 ps, and keeps spare flops off the chain ends.

Trial 5: compact leaves and chain ends off the spares
-----------------------------------------------------

With leaves cut across the longer side of each group, the west side's
registers spread over 8.1 ps where trial 4's spread over 21.5 ps, and the
side was aimed by its earliest register::

   cts: west port registers driven by BUFx6f_ASAP7_75t_SL, +4.4 to +12.5 ps from the mean at SS
   cts: east port registers driven by BUFx8_ASAP7_75t_SL, -3.3 to -0.9 ps from the mean at SS

The port-register figure after the tree still read 43.9 ps, now set by
``u_config.offset_enable[28]``, a chain's end on the ungated tree, whose
leaves range from 339 to 475 ps at SS. Trial 3's routed database confirms
the hazard: its figure rose from 35.5 ps after the tree to 39.5 ps at the
final stage, against the limit of 40 ps, on the same chain end. Trial 5 was
stopped after the tree. In trial 6 each chain end further than 15 ps from
the mean after the tree moves to the leaf within 30 um, behind the same
gate, whose registers arrive nearest the mean.

Trials 6 and 7: chain ends and the west fork
--------------------------------------------

Trial 6 moved each chain end further than 15 ps from the mean after the tree
to the nearest-to-mean leaf within 30 um behind the same gate. Twelve moved,
``u_config.offset_enable[28]`` from +43.9 to +16.4 ps among them, and the
figure after the tree fell from 43.9 to 25.1 ps. Its first run stopped in the
tree's slew repair on EST-0104 (inconsistent parasitics state), because the
moves changed nets after the last estimate, so the script estimates again
after them.

On trial 3's final database 108 hold buffers sat on west input nets ahead of
the fork into the compare cone, for example on ``west_data[12]`` between the
pin and its input buffer. Trial 7 holds each net from a west input to its
first fork (138 nets), so that hold delay lands on the branches to the data
registers. Hold repair at the tree then stopped 9.9 ps short on twelve
``u_west_if.entry1`` registers (RSZ-0064), whose only other place for delay
is the held fork, and the port-register figure after the tree read 29.6 ps
(``u_slot_assigner.k_base_plus[13]``, a chain end with no nearer leaf).

After routing, trial 7's ECO repaired setup to +3.5 ps, and its hold repair
left fifteen ``u_west_if.entry1`` registers short at FF. The ECO's endpoint
loop put a delay buffer at each register's input, which also delays the
multiplexer's select path, and setup fell to -21.9 ps (TNS -260.4 ps). The
speed grade's ECO now puts each such buffer on the input pin of the
endpoint's hold path whose setup path has the most slack. Run again from the
same routed database, the fifteen buffers landed on the multiplexers' data
pins (``_49855_/A1`` and the like), hold closed and setup kept +3.5 ps::

   eco: u_west_if.entry1[11]_reg/D hold 18.8 ps after 1 delay buffers at _49855_/A1
   eco: 15 delay buffers on 15 endpoints that repair left
   timing: repaired func, slow setup 3.5 ps (TNS 0.0), hold 27.2 ps (TNS 0.0), fast setup 171.3 ps (TNS 0.0), hold 5.2 ps (TNS 0.0)

Once routed, though, the ECO stage's own check failed::

   timing: eco func slow setup -21.1 ps (TNS -48.7), hold 27.1 ps (TNS 0.0)
   eco: failed with status 1, see build/flow/eco/ocg.log

The worst path runs from ``west_valid`` through the entry registers' select
logic to ``u_west_if.entry1[43]`` and ends in three hold buffers at the
register's input, one from each hold repair (tree, global route, ECO), 85 ps
together. The repairs see enough setup each time on estimated wires, and
routing the 425 changed nets takes 25 ps of that away. The west port
registers themselves sit 11.3 to 23.1 ps after the mean at SS on that routed
database (``flow/check/west_margin.tcl``). An ECO step that took the hold
buffers off the west data registers' inputs with ``remove_buffers`` stopped
on GRT-0703 (no segment at the pin position), as buffer removal does during
the incremental global route, and was withdrawn. The committed flow
at that commit therefore stops at the ECO check for ``ocg_fast``.

Trial 8: west hold delay at the tree
------------------------------------

Trial 8 is trial 7 with the west data registers' hold delay put on the
multiplexers' data pins before the tree's hold repair, by the ECO's rule.
From trial 7's placement:

=================================  ==============  ==============
Figure                             Trial 7         Trial 8
=================================  ==============  ==============
West delay buffers before repair   0               137
Hold buffers of the tree's repair  987             922
West data registers with a hold    52 of 138       0 of 138
buffer at their input
Setup and hold after the tree      +1.5, -9.9 ps   +3.8, +9.2 ps
Global route after repair          -4.7, -8.5 ps   -8.5, -0.7 ps
Routed, before the ECO             -10.5, -10.1    -16.9, -0.5 ps
Nets the ECO routes again          425             216
After the ECO, setup at SS         -21.1 ps        +4.7 ps
After the ECO, hold at FF          +5.2 ps         +5.0 ps
Shift after the ECO, hold at FF    +5.1 ps         +5.0 ps
=================================  ==============  ==============

Setup and hold are met after the ECO on the committed flow, and the routed
detail had 0 DRC markers::

   timing: eco func slow setup 4.7 ps (TNS 0.0), hold 29.1 ps (TNS 0.0)
   timing: eco func fast setup 169.3 ps (TNS 0.0), hold 5.0 ps (TNS 0.0)
   timing: eco shift slow setup 6161.1 ps (TNS 0.0), hold 28.0 ps (TNS 0.0)
   timing: eco shift fast setup 6507.7 ps (TNS 0.0), hold 5.0 ps (TNS 0.0)

Its final stage (``make fast-final``) then kept the same slacks, with 0
antenna violations and port registers within 32.1 ps of the mean at SS.
``make signoff-fast`` ran the own checks and ``signoff run
signoff/ocg_fast.toml`` on it. The sign-off run passed 27 checks, and its
only failure was a pending row that nothing failed under any more::

   FAIL  slack        36 of 37 items passed, 255 s
           fail pending/setup/func/SS: nothing fails under the pending row ocg_fast:slack:setup/func/SS: remove the row
   SIGNOFF FAIL ocg_fast (not signed off): 27 passed; failed: slack; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +4.7 ps at SS, hold +5.0 ps at FF, port registers
32.1 ps from the mean at SS (``u_config.offset_enable[16]``), clock slew
32.5 ps at TT, 100.36 mW, wire length 376,490 um. The ``ocg_fast`` rows
were dropped from ``signoff/pending``. Among the own checks, ``make
plan-check`` failed on all sixteen chain ends::

   check: FAIL chain 0 u_west_if.ready_reg is 57.9 um from scan_in[0] (at most 15), pin x 9.7, strip x 2.9 to 38.5 um, clear of macros
   check: FAIL chain 5 u_slot_assigner.k_key[26]_reg is 65.9 um from scan_in[5] (at most 15), pin x 182.2, strip x 161.9 to 187.6 um, clear of macros

Trial 4 had taken the chain ends from the free tree, and no flop of the
free tree lies within 20 um of any scan pin: the flops there are the
readers', behind their clock gates, and one or two spare flops per pin.
The ends had moved 27 to 66 um from their pins.

Trial 9: chain ends at their pins
---------------------------------

On trial 8's routed database with its sign-off parasitics at SS, the gated
reader flops within 12 um of each scan pin arrive as early as 49.4 ps
before the mean, but the best of them lies within 17.6 ps of it at fifteen
of the sixteen pins. The spare flops there arrive 28.7 to 53.8 ps after the mean, on leaves
of their own. Trial 9 therefore takes each chain end within 12 um of its pin
(the plan's 15 um less room for legalisation), from the free tree where it
has a flop there, else from a gated branch, and from the spare flops only
where nothing else lies within reach. On trial 8's placement the ends lie
2.8 to 6.8 um from their pins, and the scan hops between branches fall from
66 to 55. At the tree, five gated ends moved to a leaf of their own gate
nearer the mean::

   cts: gen_copy[2].u_reader.ring[118]_reg moved from -38.9 ps to a leaf at -30.6 ps from the mean
   clock: core_clk at slow, insertion 338.4 to 474.5 ps, mean 378.9 ps, skew 136.2 ps, port registers within 27.7 ps of the mean (limit 40.0, gen_copy[2].u_reader.c_key[7]_reg/CLK)

=================================  ==============  ==============
Figure after the tree              Trial 8         Trial 9
=================================  ==============  ==============
Chain ends from their pins         27 to 66 um     2.8 to 6.8 um
Scan hops between branches         66              55
Chain ends moved to another leaf   12              5
Port registers from the mean, SS   29.6 ps         27.7 ps
Setup at SS, hold at FF            +3.8, +9.2 ps   +3.8, +9.2 ps
Hold buffers of the tree's repair  922 and 3       923 and 3
=================================  ==============  ==============

Trial 9 is the flow of the release commit. The release build's tree, made
from synthesis in a clean clone, printed the same moves, window and slacks,
and its routed figures are in *Release 1.4*.

Trial 3 against revision A
--------------------------

The release build of the committed flow is compared with revision A in
*Release 1.4*, section ``ocg_fast`` against revision A. The table below is
development trial 3's, the first speed-grade layout that reached sign-off. Its files were
those of the flow between commits 7affdc3 and 058075a (stock chain ends,
north-south port leaves, no SLVT west cone), so it is a development trial and
not a release. Its sign-off run (``signoff run signoff/ocg_fast.toml``)
passed 28 checks and failed only ``record``, since ``runs/signoff.csv`` has
no ``ocg_fast`` row. Revision A's figures come from release 1.3's sign-off
run and build.

==================================  ========================  ========================
Figure                              Revision A, release 1.3   ``ocg_fast``, trial 3
==================================  ========================  ========================
Period                              943 ps                    800 ps
Setup at SS, func and shift         +2.4 ps, +6,027 ps        +3.4 ps, +6,125 ps
Hold at FF, func and shift          +4.4 ps, +4.4 ps          +5.1 ps, +5.1 ps
Hold at SS, func                    +21.6 ps                  +28.6 ps
Fastest period, setup at SS         940.6 ps                  796.6 ps (``u_loader.slot_ready[0]`` to reader 0's ``inflight_pair``)
Port registers from the mean, SS    35.9 ps (limit 47.2)      39.5 ps (limit 40)
Clock slew at TT                    38.3 ps                   38.4 ps
Insertion at SS                     352.1 to 480.9 ps         315.7 to 423.3 ps
Synthesized cells, flops            49,411, 8,683             47,959, 8,287
Placed cells                        54,953                    53,701
Clock buffers, hold buffers         1,804, 2,453              1,690, 853
Vt by cells, RVT/LVT/SLVT           79.9/19.6/0.5%            74.7/20.9/4.4%
Vt by area, RVT/LVT/SLVT            55.0/44.7/0.3%            51.0/44.2/4.7%
Power on the workload               89.23 mW                  100.46 mW
Leakage at TT                       1.195 mW                  1.238 mW
Macros                              63.01 mW                  67.53 mW
IR drop, VDD and VSS                1.40%, 1.10%              1.26%, 1.35%
Utilization, routed                 58.1%                     57.0%
Band M2 at global route, hottest    89.3%                     91.1%
Spare groups, area, reach           115, 2.52%, 20 um         102, 2.32%, 14.1 um
Chain lengths                       1,099 to 1,100            1,048 to 1,049
Wire length                         368,383 um                372,643 um
DRC beyond a stock block            0                         0
Throughput, bench                   930 (depth 8)             915 (depth 5)
Tile latency                        13                        14
==================================  ========================  ========================

Endpoint setup slack at SS (``flow/check/slack_histogram.py func:SS``):

===============  ===========  ============
Setup slack, ps  Revision A   Trial 3
===============  ===========  ============
0 to 10          5            22
10 to 20         11           122
20 to 50         391          1,354
50 to 100        2,066        2,666
100 to 200       3,087        2,514
200 to 400       3,106        2,046
400 and over     9,495        8,632
Endpoints        18,161       17,356
Median           501.5        397.3
===============  ===========  ============

The worst path of each class on the routed databases of revision A and of
the release build is in *Release 1.4*.

Not checked
-----------

The figures of trial 7's tree (west leaves, chain ends, held fork) come from
the flow's own stage reports. No sign-off run was made on trials 4 to 7 or
on trial 9, which was stopped after its tree, since the release build ran
the same flow from synthesis.
