Fourth full sign-off run
========================

Revision A was rebuilt from synthesis in a clean clone at commit f353b71 with
``make signoff SIGNOFF_ARGS=--record THREADS=4 ROUTE_THREADS=8``. Its
revision A part ended with::

   SIGNOFF PASS ocg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the final database: the four-state
simulation, the throughput run at four FIFO entries (927 records per 1000
cycles), the plan, spare and Vt checks and the scan shift of all eight chains
(128 bits checked on each, none wrong). This database is the frozen base of
revision B.

Failures and fixes
------------------

The third run failed ``clocks`` on one spare flop whose clock pin had a slew of
92.9 ps at TT. Its leaf also drove two SRAM clock pins, each of which loads a
leaf about as much as fifty flops. Each SRAM clock pin is now driven by a
``BUFx12`` of its own, placed beside the pin and fed from the nearest ungated
leaf, and the leaf-width limit of the tree builder was dropped. The worst clock
pin is now the same spare flop, well inside the limit::

   slew/func/TT pass 38.258 ps (at most 60), spare_107_sdfhx1_13/CLK; 0 of 8798 pins over
   port_skew/func/SS/core_clk pass 0.035926 ns (at most 0.04715), u_west_if.entry1[62]_reg/CLK at 0.4278, mean 0.3919

The first attempt of this run stopped in the ECO stage, because the loop that
routes the repaired nets again after DRT-1231 did not pass the stage settings
to OpenROAD (``can't read "::env(SDC)"``). Commit f353b71 passes them, and the
run was started again from the ECO stage. Its first routing pass then stopped
on a pin of an untouched net, and the second pass routed clean::

   eco: DRT-1231 on net net6519, which the next pass routes from scratch
   eco: net6519 routed again from scratch
   eco: 0 DRC markers and 0 antenna violations after detailed routing

This is the first run in which the retry ran inside ``make``. The net is a
45-sink branch of the scan enable, and the pin is
``u_config.queue_data[82]_reg/SE``.

Figures
-------

==========================  ====================  ====================
Figure                      Third run (7e05c5d)   This run (f353b71)
==========================  ====================  ====================
Setup, func, SS             +3.1 ps               +2.4 ps
Hold, func, FF              +4.8 ps               +4.4 ps
Hold, shift, FF             +3.5 ps               +4.4 ps
Port skew, SS               46.2 ps               35.9 ps (limit 47.2)
Clock slew, TT              92.9 ps               38.3 ps (limit 60)
Clock insertion, SS         371 to 501 ps         352 to 481 ps
Static IR, VDD / VSS        1.51% / 1.48%         1.40% / 1.10%
Power                       89.2 mW               89.2 mW
Routed DRC markers          0                     0
ECO routing passes          1                     2
Sign-off verdict            FAIL, 27 passed       PASS, 28 passed
==========================  ====================  ====================

The stages of this run, in the columns of ``runs/table.csv``:

=========  ========  ========  =========  ========
Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow
=========  ========  ========  =========  ========
place      -3.4      -4.8      14.8 (SS)
cts        +5.6      0.0       7.0
global     -4.8      -8.3      6.9        0
route      -11.5     -11.5     -2.2
eco        +2.4      0.0       4.4
final      +2.4      0.0       4.4
=========  ========  ========  =========  ========

The route row is the ECO stage's timing of the routed database before repair.
The final stage's own four sessions agree with sign-off to the picosecond in
setup and hold.

The GDS has SHA-256
``5d0d9978c23f843f8955f3d5c51dcef9081891c7476e688294262097a7483dc0``. The
stream's header carries the time at which it was written, so another build of
the same database gives another SHA-256. Every figure above equals the one of
the earlier rebuild of the same stage inputs, whose ECO route was run by hand,
but its stream was not compared with this one. No second build was run at the
same thread count.
