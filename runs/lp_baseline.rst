Low-power baseline
==================

This record measures where the power of ``ocg_compact`` goes before any
low-power change. It reads the release 1.2 build, made by one ``make
signoff`` at commit 4131a21, and nothing was rebuilt. The figures come from
its sign-off report, the per-instance power table of the sign-off power run
(TT corner, routed parasitics, the 34.3 us workload), the workload activity,
the sign-off timer's tables at SS and FF in func mode, the final layout
database and the flow's stage databases. ``flow/check/power_breakdown.py``
prints every table below from these files.

Sign-off figures
----------------

The instance table sums to 53.053 mW, which is the internal, switching and
leakage power of the report. The report's total adds a fixed 4 mW for each
of the nine SRAMs on top, so 36 mW of the 89.05 mW is a budget rather than a
measurement.

==============================  ========  =======
Figure                          mW        Share
==============================  ========  =======
Total                           89.053    100.0%
Internal                        45.134    50.7%
Switching                       6.725     7.6%
Leakage                         1.194     1.3%
Clock                           12.569    14.1%
Sequential                      11.562    13.0%
Combinational                   1.908     2.1%
Macro                           63.014    70.8%
Macro, fixed SRAM budget        36.000    40.4%
Macro, SRAM Liberty power       27.014    30.3%
Rest of the block               26.039    29.2%
==============================  ========  =======

By unit and category
--------------------

Flops and named logic take their unit from their hierarchy. A flat
cell takes the unit that owns the most flop pins in its fan-out cone
(40,710 cells), or in its fan-in cone when the fan-out reaches no flop
(1,331 cells). Paths are counted, so a cell feeding one unit through many
branches weighs that unit more. Clock buffers, dummy loads, ICGs, the SRAM
clock buffers and the clock multiplexer form the clock tree unit. The layout
has no ``gen_level1`` instances, so that unit does not appear.

=========================  ================  ================  =======
Unit                       Cells             mW                Share
=========================  ================  ================  =======
Readers, all nine          35,619            9.633             18.2%
One reader                 3,695 to 4,114    1.050 to 1.085    2.0%
u_config                   3,634             1.131             2.1%
u_loader                   3,497             0.597             1.1%
gen_level2                 2,445             0.531             1.0%
u_slot_assigner            1,690             0.451             0.8%
u_level3                   1,008             0.313             0.6%
u_east_if                  962               0.280             0.5%
u_west_if                  1,155             0.198             0.4%
u_root                     680               0.184             0.3%
SRAMs, Liberty power       9                 27.014            50.9%
Clock tree                 2,152             12.569            23.7%
Spares                     1,620             0.149             0.3%
Other top-level cells      9                 0.003             0.0%
=========================  ================  ================  =======

======================  ======  ===========  ============  ========
Category                Cells   Internal mW  Switching mW  Total mW
======================  ======  ===========  ============  ========
Flops                   8,683   11.248       0.143         11.413
Clock tree buffers      2,104   7.283        5.084         12.373
ICGs                    13      0.015        0.009         0.024
SRAM clock buffers      9       0.054        0.118         0.172
Hold buffers            2,374   0.027        0.021         0.048
Other logic             39,668  0.654        1.200         1.860
Spares                  1,620   0.149        0.000         0.149
SRAM macros             9       25.705       0.149         27.014
======================  ======  ===========  ============  ========

Outside the SRAMs, the clock tree and the flops take 23.98 mW of the
26.04 mW, and the logic between the flops takes 1.86 mW. The flops' power
is nearly all internal power of their clock pins. The largest groups toggle
their outputs in less than 1% of cycles, yet each flop draws about 1.3 uW
whatever its data does.

Clock gates
-----------

Each gate's stopped share is 1 minus the toggle rate of its GCLK pin over
core_clk's 2.12089e9 toggles per second. Tree power counts the gate and the
buffers and dummy loads behind it.

===================  =======  =====  ========  ========
Gate                 Stopped  Flops  Flops mW  Tree mW
===================  =======  =====  ========  ========
gen_copy[0] reader   1.30%    695    0.901     0.919
gen_copy[1] reader   1.30%    682    0.885     0.975
gen_copy[2] reader   0.79%    695    0.906     0.887
gen_copy[3] reader   0.79%    685    0.892     0.951
gen_copy[4] reader   0.55%    672    0.879     0.923
gen_copy[5] reader   0.59%    685    0.896     0.934
gen_copy[6] reader   0.59%    695    0.909     0.964
gen_copy[7] reader   0.56%    682    0.891     0.921
gen_copy[8] reader   0.56%    695    0.911     0.903
u_level2_gate        0.57%    320    0.439     0.446
u_level3_gate        0.57%    184    0.266     0.261
u_loader_gate        5.79%    434    0.544     0.581
u_root_gate          5.73%    116    0.162     0.189
Ungated leaves       0        1,555  2.081     2.714
===================  =======  =====  ========  ========

The enables of the reader and merge-node gates are high in 98.7% to 99.4%
of the workload, and those of the loader and root gates in 94.2%. The gated
clocks therefore run almost all the time, and the 19 mW behind the gates
is cut by well under 1 mW. The 1,555 flops on ungated leaves are u_config
(845), u_slot_assigner (288), u_east_if (167), u_west_if (141), the spare
flops (112) and the synchronizer (2). The ungated tree also clocks the nine SRAMs.

Clock tree
----------

=========================  =====  =====
Cell                       Count  mW
=========================  =====  =====
BUFx8                      1,261  8.862
BUFx12                     188    2.572
BUFx4                      314    0.680
BUFx12 at the SRAM clocks  9      0.172
Inverters, 20 sizes        340    0.255
ICGx1                      13     0.024
AO22 clock multiplexer     1      0.002
=========================  =====  =====

By the names the tree builder gives them, the 1,006 leaf buffers take
7.813 mW, the 176 upper buffers 2.463 mW, the 909 dummy loads 1.986 mW, and
the 12 delay buffers before the root 0.109 mW. The dummy loads are there
only to balance the leaves.

The insertion spread is read from the sign-off timer's core_clk latency at
every flop clock pin, func mode.

======  ==============  ========  ==========
Corner  Arrival, ps     Mean, ps  Spread, ps
======  ==============  ========  ==========
SS      293.5 to 383.8  338.5     90.3
FF      166.2 to 226.1  195.0     59.9
======  ==============  ========  ==========

The ungated leaves arrive last at SS (344.5 to 383.8 ps) and gen_copy[6]'s
reader first (293.5 to 314.3 ps). The flow's final clock report puts the
SRAM clock pins at 404.7 to 422.7 ps at SS, 66 to 84 ps after the flop
mean::

   gen_copy[1].u_sram.u_ram/clk 422.7 ps, +84.2 ps from the mean, +85.6 ps from its reader's mean

Hold buffers
------------

The layout holds 2,374 buffers named ``hold``, and together they draw
48.1 uW, 0.09% of the instance table. Each is dated by the first stage
database that holds it, and traced forward to the endpoint with the least
hold slack at FF and back to that path's start.

=====  ============  =======  =====
Mode   Stage         Buffers  uW
=====  ============  =======  =====
func   Clock tree    2,337    47.30
func   Routed        30       0.77
func   Global route  1        0.01
shift  Clock tree    2        0.00
shift  Routed        4        0.00
=====  ============  =======  =====

================================  ============  =======  =====  =======
Launch to capture                 Endpoint pin  Buffers  uW     Skew ps
================================  ============  =======  =====  =======
Readers to SRAMs                  addr_in       242      10.22  SRAM
u_loader to SRAMs                 wd_in         363      8.05   SRAM
Readers to readers                SI            424      4.05   +8.7
gen_level2 to u_config            SI            96       3.48   +22.2
Readers to SRAMs                  ce_in         31       2.57   SRAM
Readers to spares                 SI            239      2.56   +28.8
u_root to u_slot_assigner         SI            20       2.15   +22.1
Input ports to u_west_if          D             169      1.32   port
u_level3 to u_config              SI            34       1.24   +24.2
================================  ============  =======  =====  =======

Skew is the mean capture less launch clock arrival at FF. By endpoint pin,
1,525 buffers (64%) sit on scan inputs, 653 on SRAM inputs and 196 on
functional D pins. The functional repair after the tree timed the SI pins
with scan_en held at 0, so the scan chain was padded at the clock-tree
stage rather than by the shift-mode repair, which added only six. Where
the chain hops from an early domain to a late one, such as from the readers
and gen_level2 into u_config, u_slot_assigner and the spares on the ungated
tree, the capture clock is 20 to 30 ps later than the launch. Into the
SRAMs the late SRAM clock does the same. The timer's table has no SRAM clock
latency, so that skew is read from the clock report above.

Hold buffers are not a power lever at this activity. They matter to the
low-power level only because a change in clock arrival moves them.

Register groups
---------------

Bit indexes are stripped, and the nine readers and the level-2 nodes are
grouped as one each. Toggles per cycle are QN transitions over
1.0604e9 cycles per second, averaged over the group. The script prints all
143 groups. The largest are below, with a few families of small groups
summed by hand.

=========================================  =====  =====  ================
Group                                      Flops  mW     QN toggles/cycle
=========================================  =====  =====  ================
gen_copy[*].u_reader.ring                  2,268  2.900  0.0065
gen_copy[*].u_reader.word_data             1,728  2.226  0.0080
gen_copy[*].u_reader.leaf_head             324    0.435  0.0297
gen_copy[*].u_reader.c_key                 288    0.380  0.0161
u_config.queue_data                        148    0.197  0.0000
u_loader.last_word                         126    0.160  0.0158
u_loader.first_word                        126    0.156  0.0000
Reader x, y and z bounds, twelve groups    882    1.168  0.0000
gen_level2[*].u_node FIFO entries, four    312    0.428  0.045
u_east_if.out_data and skid_data           160    0.216  0.049 and 0.0000
u_config bounds and their copies, ten      420    0.553  0.0002 or less
u_config, all 26 groups                    845    1.118  0.0005 or less
=========================================  =====  =====  ================

The reader's ring and word buffer are 45% of all flop power and change in
less than 1% of cycles. The bounds held in the readers and all of u_config
do not change during the workload, after configuration.

Script
------

The script runs under OpenROAD's Python and takes a sign-off folder, the
layout database of the same run, and optionally the flow folder whose stage
databases date the hold buffers::

   openroad -no_init -no_splash -python -exit flow/check/power_breakdown.py \
       build/signoff/ocg_compact build/signoff/ocg_compact/layout/final.odb \
       --flow build/compact/flow

Run on ``build/signoff/ocg_lp`` with its own database it prints the same
tables for the low-power level. It stops with status 1 and a ``power:
FAIL`` line when a file is missing, when a line of the power table, the
activity or the timing tables does not parse, when the report lacks a
figure, when the power table and the layout list different cells, or when
the table and the SRAM budget do not add up to the reported total. A copy of
the instance table cut at 5 MB inside a line, and another cut after 100,000
whole lines, were both refused::

   power: FAIL, build/baseline/truncated/power/instances.tsv:45872: 1 fields, not 6
   power: FAIL, instances.tsv and the layout differ: 167393 cells missing from the table (first ['FILLER_100_10']), 0 not in the layout (first [])

Not measured
------------

Power is the TT corner only, as the sign-off power run gives it. The
activity comes from a zero-delay simulation that counts one transition per
instant, so glitch power is not in the switching figure. The 36 mW SRAM
budget is a fixed sum and was not checked against anything. Shift-mode and
idle power were not measured. The clock-tree stage's repair log reports
1,228 hold buffers, but its database holds 2,337 cells named ``hold`` (873
of them driven by another), and the tables count the cells without
explaining the gap. Skew on SRAM hold paths is not computed per path. The
script has not yet been run on ``ocg_lp``, which has no sign-off folder.
