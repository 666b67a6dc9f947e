First entry at once
===================

A tile's first record must leave the east port at most 14 cycles after the
tile's last accepted west beat. On the RTL of commit 2edb4ea it could take 15
cycles in revision A and its derivatives and 16 in ``ocg_fast``, although
every bench run of the time passed, because no tile of the latency run made
the case. These runs found the cause, mended it in every RTL revision and
added the tiles that show it to the latency run.

Cause
-----

A reader started at its first useful word, the first word that holds a key
with an enabled, in-bound candidate for it, and loaded one key a cycle into
its candidate register from the word's first key on. Two kinds of key in its
first words gave it no entry and still took a cycle each:

- a first key with no enabled, in-bound candidate for this reader, when only
  the second key of the word made the word useful,
- a key whose only in-bound candidate a row neighbour writes, such as x = 2
  below a field minimum of x = 3 with a key at x = 3 after it, which the loader
  counted as useful and which gave the reader only a bound entry.

The pipeline table of the specification assumes that the first useful word
gives the reader its first entry at once. Each node waits for both of its
heads, so every such cycle delays the first record. With a tile that ends in
a flush, revision A already uses 13 of its 14 edges and ``ocg_fast`` all 14.

Mend
----

The loader now finds, for each reader, the key that gives its first entry,
and the reader starts there. That key is the first or the second key of the
first useful word, or the first key of the next word when both keys of the
first useful word leave their entries to it. The loader carries each key's
nine field flags (z, y and x, each shifted by -1, 0 and +1, inside the field)
into its write register and combines them at the write with the offset
enables of the slot's shadow. When the first key gives nothing, it decides at
the next write, which shows the next row neighbour. It hands the reader the
start half and the row-neighbour flags that the skipped keys would have left,
so the start key forms exactly the entries that it formed before. Only the
bound entries ahead of a reader's first entry are lost, and they had nothing
to let pass. The speed grade's and the low-power derivative's RTL carry the
same change.

The change adds 141 flops and about 700 cells at depth 8, so the leaf FIFO
depth was chosen again (*Cell count by leaf FIFO depth*, section After the
first-entry change): 7 for revision A and the derivatives on its RTL, 4 for
``ocg_fast``. Each level's floorplan now holds its frozen core, so no die
edge, pin or bump moves.

Runs
----

``make latency`` builds the bench on Verilator for one configuration, runs
``test=latency`` on a case folder of its own and holds every tile to 14
cycles. That folder holds the locked latency run followed by the three tiles
of the first report and a search over 300 small tiles at the field bounds
(*Output coordinate generator verification*, section Latency measurement).
The locked case files of the sign-off bench are unchanged: they were written
into ``tests/cases`` once, the sign-off lock check failed on them, and they
went back to their locked content. The columns give the worst tile over the
317 tiles that produce a first record.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Configuration
     - RTL of 2edb4ea
     - RTL of b1bbc12
     - Pipeline table
   * - Revision A
     - 15
     - 13
     - 13 (12 without a flush)
   * - Revision B, both changes
     - 15
     - 13
     - 13
   * - ``ocg_lp``
     - 15
     - 13
     - 13
   * - ``ocg_ram32``
     - 15
     - 13
     - 13
   * - ``ocg_fast``
     - 16
     - 14
     - 14 (13 without a flush)

On the mended RTL the first of the three tiles (13 keys, ending in a flush)
takes 13 cycles in revision A and 14 in ``ocg_fast``, the second (a flush as
well) 13 and 14, and the third, which needs no flush, 12 and 13. Its first
record carries mask bits 0, 1, 2 and 10, as the model gives.

Outside the project's checks, the same search was run with eight other seeds
(101 to 108) of 700 tiles each on revision A, ``ocg_fast`` and ``ocg_lp``,
5,600 tiles per configuration. Every run matched the model word for word, and
the worst tile took 13 cycles in revision A and ``ocg_lp`` and 14 in
``ocg_fast``. Those seeds are not part of any committed run.

``make throughput`` at depths 2, 4, 7 and 8 gave 924, 927, 929 and 930
records per 1000 cycles, the figures of the RTL before the change at depths
2, 4 and 8. The four-state run, the configuration-hold run (whose probe now
reads the enables from the slot shadow) and the model's unit tests passed.

Layouts
-------

Every level was laid out again in a development build, one ``make signoff
THREADS=4 ROUTE_THREADS=8`` in the working tree at commit 6147fdb, started at
18:43 on 2026-12-26. Revision A and ``ocg_compact`` went through every stage
as before. Revision A's synthesis makes ``slot_plus[19]`` and the read-back
bit 1 of the configuration only in inverted form, and change 2's script
stopped on the second (``read-back bit 1 is made on 1 nets, or only
inverted``). Commit 7309a59 lets it enter the wrap flag through an inverter
and an AOI21 on the inverted net, 12 spare gates where the old base took 10,
and its random-pattern check matches the RTL.

The ECO stage of three derivatives stopped on its own timing check at SS
after it routed the nets that it had repaired:

=============  ==============================  ==========================  ============================
Level          First round, margin 3 ps        First round, margin 12 ps   Second round
=============  ==============================  ==========================  ============================
``ocg_fast``   repaired +3.6, routed -6.6 ps   repaired +12.1, routed      not needed
                                               +8.7 ps
``ocg_lp``     repaired +3.4, routed -0.4 ps   repaired +12.2, routed      +12.5 ps
                                               -0.4 ps
``ocg_ram32``  repaired +3.0, routed -3.6 ps   repaired +12.6, routed      +14.2 ps
                                               -3.6 ps
=============  ==============================  ==========================  ============================

In ``ocg_ram32`` the same path, from ``u_west_if.entry0[34]`` into
``u_loader.wr_flags[0]``, ended at -3.6 ps with either margin and the same
arrival, so the loss came from nets that repair had timed on estimates and
not from wires that a margin covers. ``ocg_fast``'s misses lay on the reset
synchronizer's fanout into ``u_config.z_active`` and on the west interface
into ``u_loader.wr_flags``. Commit 2b9280f gives the three derivatives a
second ECO round (``ECO_ROUNDS=2``), which repairs and routes again from the
first round's routed database with every net extracted, and a 12 ps setup
margin. Revision A and ``ocg_compact`` keep one round and 3 ps. Two of the
ECO routes and one revision B route were stopped by the kernel for memory,
with three routes and two sign-off runs side by side, and ran again.

The development build then gave these sign-off results. ``rebuilt`` failed
everywhere, because the committed views were the old RTL's, and ``record``
failed, because ``runs/signoff.csv`` holds the old RTL's figures and the
build did not record. Revision A's first run also failed ``lock``, because
the latency cases had been written into ``tests/cases``, which the lock
holds (section Runs).

==================  ===========================================================
Level               Other checks
==================  ===========================================================
Revision A          pass: setup +3.6 ps at SS, hold +2.2 ps at FF, clock slew
                    36.1 ps at TT, 88.60 mW
``ocg_compact``     pass: setup +2.7 ps, hold +5.0 ps
Revision B, flag    pass, ``frozen`` open on its ``tool:`` row (20 VIA12 nets,
                    24 in ``make revb-landings``, 0 XOR differences)
Revision B, both    not run: the ECO route leaves one M1 shape outside
                    revision A's M1 (``eco: M1 differs from revision A in 1
                    shapes``), on net ``_00017_`` at (195.52, 57.28) um beside
                    ``spare_059_nor2x1_3/A``, so ``make revb`` stops
``ocg_lp``          ``clocks`` fails: slew 65.4 ps at TT on
                    ``u_sync.stage1_reg/CLK`` (limit 60). Its leaf buffer
                    ``clkbuf_3_3__f_clock_regs`` drives 10 flops over 53 x 87
                    um, from the routed database on.
``ocg_fast``        ``clocks`` fails: port registers 41.5 ps from the mean at
                    SS (limit 40, the chain end ``spare_092_sdfhx1_13``, 41.2
                    ps already after the tree), and slew 78.3 ps at TT on
                    ``gen_level2[0].u_node.gen_fifo_a.entry0[28]_reg/CLK``,
                    whose BUFx12 leaf drives 10 flops over 30 x 25 um
``ocg_ram32``       pass: setup +14.2 ps, hold +5.2 ps, port registers 37.5
                    ps, clock slew 35.4 ps at TT (56.0 in release 1.6). Its
                    own plan check fails on the nine readers (8.0 to 58.3%,
                    the listed miss) and on four items of chains 5 and 6,
                    whose strips (160.0 to 186.6 and 186.7 to 209.1 um) no
                    longer hold their scan pins (x 155 and 185 um)
==================  ===========================================================

Revision A was run again at commit 2b9280f, whose ECO settings changed: its
ECO stage ran again in one round, wrote the same five views byte for byte,
and its sign-off run gave ``SIGNOFF FAIL ocg (not signed off): 29 passed;
failed: record``, the record failing only on the new RTL's figures
(``bench_tile_latency_cycles: 12, recorded as 13``, ``timed_endpoints:
35709, recorded as 36503``).

``ocg_compact``'s ECO stage and revision B's flag configuration from change 2
on were also run again at that commit, and both wrote their five views byte
for byte as before. Their sign-off runs were not finished when this record
was written.

The views of revision A, ``ocg_compact``, revision B's flag configuration and
``ocg_ram32`` from this build are committed under ``views/``. Those of
``ocg_lp``, ``ocg_fast`` and revision B with both changes wait for their
open items.

Second development build
------------------------

Four faults of the first development build were mended and the affected
levels built again in the same working tree.

The tree builder of ``ocg_lp`` and ``ocg_fast`` hung a few registers on a
net that also drives leaf buffers. ``u_sync.stage1_reg`` sat 44 um from the
BUFx12 of ``clknet_3_3__leaf_clock_regs``, whose net runs on to nine leaf
buffers between x 105 and 148 um, and a level-2 FIFO entry of ``ocg_fast``
sat on ``clknet_2_1_0_gen_level2[0].u_node.clock`` beside eight leaf
buffers. Both tree scripts now source ``flow/cts/inner_registers.tcl`` as
soon as the tree stands, which moves every such register to the nearest leaf
below its net, so a gated register stays behind its gate. It moved three
registers in ``ocg_lp`` and one in ``ocg_fast``.

``ocg_fast``'s chain end ``spare_092_sdfhx1_13`` lies in the west corner, at
(6.7, 106.0) um. Every leaf within the 30 um reach of the chain-end step hangs
on the far end of ``clknet_4_5_0_clock_regs``, about 115 um of wire from its
BUFx12, and arrives 41 to 47 ps after the mean at SS. A chain end still more
than 30 ps from the mean now looks out to 60 um, and this one moves to
``clknet_leaf_2_clock_regs``, 57.5 um away at +5.8 ps.

With both changes of revision B, the pin ``spare_059_nor2x1_3/A`` has its
in-pin sites on an 18 nm bar west of a GCell column boundary at x 195.510 um,
while the net's M1 guide covers only the GCell east of it. The ECO route
kept the old access point there, and the router landed on it, so half of a
VIA12 pad stood outside revision A's M1. For a net that the ECO routes,
``eco/route.py`` now adds M1 and M2 guides over the GCell of the nearest
site and drops the old point.

``ocg_ram32``'s equal-count scan strips moved east with the new flop count.
``scan_in[5]`` and ``scan_out[5]`` move from 155.004 to 178.044 um, over copy
4's channel, and chain 6's pins from 185.004 to 204.492 um.

The levels ran again with ``make signoff-lp``, ``signoff-fast``,
``signoff-ram32``, ``signoff-b`` and ``signoff-flag`` at ``THREADS=4
ROUTE_THREADS=5`` in the working tree, from 01:50 to 05:00 on 2026-12-27,
with the tree and pin changes of commits 39f98be and 7c3a7cd and the route
change of commit 311b0dd. The kernel stopped the detailed routes of
``ocg_ram32`` and ``ocg_fast`` for memory while three routes, an ECO route
and a sign-off run shared the machine, and both ran again from their global
routes. ``rebuilt`` failed on every level but the flag configuration,
because the committed views were the first build's or release 1.6's, and
``record`` failed on the new RTL's figures, as in the first build. Releases
route at ``ROUTE_THREADS=8``, so the detailed routes of ``ocg_lp``,
``ocg_fast`` and ``ocg_ram32`` were run again from the same global routes at
8 threads in scratch folders, and each DEF equals the build's byte for byte.

=========================  ===================================  ===================================
Level                      First development build              Second development build
=========================  ===================================  ===================================
``ocg_lp``                 ``clocks`` failed: slew 65.4 ps at   every check but ``rebuilt`` and
                           TT on ``u_sync.stage1_reg/CLK``      ``record`` passes: slew 36.4 ps,
                                                                setup +10.3 ps, hold +0.5 ps,
                                                                58.2 mW
``ocg_fast``               ``clocks`` failed: port registers    every check but ``rebuilt`` and
                           41.5 ps from the mean, slew 78.3 ps  ``record`` passes: port registers
                                                                29.2 ps, slew 32.3 ps, setup +7.2
                                                                ps, hold +2.4 ps, 99.5 mW
``ocg_ram32``              plan check failed on chains 5 and 6  every check but ``rebuilt`` and
                           and the nine readers                 ``record`` passes: setup +13.1 ps,
                                                                hold +5.1 ps, slew 27.9 ps, 151.7
                                                                mW; plan check fails on the nine
                                                                readers only (9.0 to 57.7%)
Revision B, both           ``make revb`` stopped on one M1      every check but ``rebuilt`` and
                           shape outside revision A's M1        ``record`` passes; ``frozen`` open
                                                                on its ``tool:`` row, 79 VIA12
                                                                nets, 0 XOR differences
Revision B, flag           every check but ``rebuilt`` and      the same, and ``rebuilt`` passes:
                           ``record`` passed                    the route fix wrote the same views
                                                                byte for byte
=========================  ===================================  ===================================

Routed path classes
-------------------

``flow/check/path_classes.tcl`` on a routed database now reads the sign-off
SPEF before the constraints, so that the port delays count from the register
that sign-off picks, and leaves out the keep-stage reserve, a bound of the
flow alone. ``make figures-a`` read revision A's classes on the first development build
with its sign-off run's SPEF at SS (23:31 on 2026-12-26), and ``make
figures-ram32`` read ``ocg_ram32``'s on the second (04:42 to 04:46 on 2026-12-27). The
class ``any`` equals the sign-off setup slack of each level (+3.6 and +13.1
ps). The earlier script had read the constraints first and
held the keep stage to its reserve, so release 1.5's table gave the west
compare -2.7 ps where sign-off read +2.4 ps, and the slot keep 60 ps short.

==============================  ==============  ==============
Class, slack at SS (ps)         Revision A      ``ocg_ram32``
==============================  ==============  ==============
west compare                    17.0            22.5
sram read                       7.6             13.5
reader word buffer              7.6             13.5
reader candidates               25.9            22.5
leaf heads to level 2           14.6            25.3
level 1 loop (leaf pop)         41.4            40.5
level 2 loop                    7.7             34.2
level 2 to level 3              7.1             46.0
level 3 loop                    44.2            78.5
level 3 to root                 73.1            80.1
root loop                       67.2            34.4
root to slot assigner           134.3           96.7
slot keep                       134.3           95.2
slot increment                  166.1           131.5
loader compaction               21.0            13.7
clock-gate enables              18.9            39.8
any                             3.6             13.1
write bus                       not a class     56.1
==============================  ==============  ==============

``make figures-fast`` read ``ocg_fast``'s classes on its second development
build at 800 ps (05:03 to 05:06 on 2026-12-27). Its ``any`` class equals its
sign-off setup slack, +7.2 ps.

==============================  ==============
Class, slack at SS (ps)         ``ocg_fast``
==============================  ==============
west compare                    79.6
sram read                       333.8
reader word buffer              16.8
reader candidates               13.2
leaf heads to level 2           14.3
level 1 loop (leaf pop)         11.4
level 2 loop                    14.9
level 2 to level 3              13.7
level 3 loop                    21.8
level 3 to root                 22.5
root loop                       62.2
root to slot assigner           50.7
slot keep                       35.4
slot increment                  44.1
loader compaction               12.6
clock-gate enables              26.4
any                             7.2
==============================  ==============

Not checked here
----------------

No release has run on the mended RTL, so no sign-off result above is a
release figure. No proof covers the start-key logic; the bench and the search
above are its only checks.
