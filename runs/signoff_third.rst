Third full sign-off run
=======================

The layout was rebuilt from synthesis in a clean clone with the compact spare
groups, the committed pin order, the per-corner final stage and VIA12 held
inside the M1 pins. Floorplan to route ran at commit deb9d5b, the ECO stage
failed once and ran again at commit 7e05c5d, whose stage inputs are those of
the final commit, and ``make signoff SIGNOFF_ARGS=--record THREADS=4`` then
ended with::

   SIGNOFF FAIL ocg (not signed off): 27 passed; failed: clocks

The project's own checks (four-state, throughput, plan, spare, Vt and scan
shift) passed on the final database. The GDS has SHA-256
``1e7ad1c0a83bba1396aa4ff83fc16f2eeb27bea40e964abd6e6b67812ddf3a78``.

Failures and fixes
------------------

The ECO stage first stopped in setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_west_if.entry0\[37\]_reg/QN' and net '_08370_'

The failure came from a buffer removal that merged two routed nets. Setup
repair in the ECO now skips buffer removal, and the stage then passed.

The sign-off ``clocks`` check fails on one clock pin::

   slew/func/TT fail 92.882 ps (at most 60), spare_107_sdfhx1_13/CLK; 1 of 8798 pins over

The spare flop at (65.2, 105.8) um hangs on ``clknet_leaf_42_clock_regs``,
whose driver stands at (105.4, 112.1) um beside the SRAMs that it also
clocks, so its clock wire is about 40 um long. The spare flops join the clock
root net before the tree is built, and the tree builder clustered this one
with the SRAM leaf. Not fixed in this run. The fix must stay in revision A's
clock tree (a leaf of its own for the far spare flops), because revision B
cannot change it.

Figures
-------

==========================  ====================  ====================
Figure                      Second run (1ba2835)  This run
==========================  ====================  ====================
Setup, func, SS             +7.0 ps               +3.1 ps
Hold, func, FF              +5.0 ps               +4.8 ps
Hold, shift, FF             +5.0 ps               +3.5 ps
Port skew, SS               28.7 ps               46.2 ps (limit 47.2)
Clock slew, TT              52.3 ps               92.9 ps (limit 60)
Static IR, VDD / VSS        1.18% / 1.10%         1.51% / 1.48%
Power                       89.2 mW               89.2 mW
Spare member from tie       41.3 um               1.75 um
Routed DRC markers          0                     0
Sign-off verdict            PASS, 28              FAIL, 27 passed
==========================  ====================  ====================

The port skew grew with the new clock tree (insertion 371 to 501 ps at SS
after the tree, against 379 to 462 ps before) and stands 1 ps inside its
limit.

Revision B on this base
-----------------------

``make revb revb-checks THREADS=8`` applied both changes to this database.
They take 37 spare gates (27 and 10), add, remove, move and resize no cell,
and leave 105 of 115 groups untouched. At SS the keep stage has +21.6 ps
(revision A +89.6 ps), the in-range register +44.6 ps and the wrap flag
+45.6 ps, and the design +3.2 ps setup and +3.9 ps hold. The base-layer XOR
shows 43 differences on M1 and none below it, against 142 on the earlier
base, whose vias were not held inside the pins. The shift simulation of the
revision B netlist gives 18 wrong bits and was not looked into. Revision B's
sign-off run was not made.
