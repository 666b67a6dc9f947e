First placement
===============

These runs took the synthesized netlist through the floorplan, the power grid,
scan insertion, spare groups and placement with ``make place``, and read the
result against the floorplan and the timing target. Timing is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, placement parasitics, 5% derates
early and late, and 28 ps of setup uncertainty. The SRAM has only a typical
Liberty view, so every path through a macro is an estimate.

Runs
----

Three runs decided the settings. The RTL moved between them, so the netlist
differs too.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
   * - 1
     - ``FIFO_DEPTH`` 4, 38,065 cells, 5,067 um2
     - stock placement density 0.60, no setup repair
   * - 2
     - ``FIFO_DEPTH`` 8, 47,037 cells, 6,236 um2
     - density 0.45, setup repair after legalization, macro M5 pitch 5.4 um
   * - 3
     - ``FIFO_DEPTH`` 8, 47,884 cells, 6,281 um2
     - column widths kept inside 15 to 25 um

Run 1: dense channels and long reader paths
-------------------------------------------

The global placer packed the reader channels to its target density and left
the west column almost empty. The plan check printed::

   check: block standard cell density 37.9%
   check: region A       35.0 x  42.0 um, density  40.9%
   check: FAIL channel B at 50.9% within the block average plus growth (43.6%)
   check: FAIL channel C at 50.9% within the block average plus growth (43.6%)
   check: FAIL channel D at 50.9% within the block average plus growth (43.6%)
   check: region E       27.2 x  42.0 um, density  22.2%
   check: region band   180.8 x  19.7 um, density  50.6%
   check: region west    15.1 x 103.7 um, density   2.9%
   check: region east    15.3 x 103.7 um, density  17.2%

The same check found 83 east pins on a 19.7 um span in a 19.68 um band, so
``east_valid`` sat on the macro row::

   check: FAIL 83 pins on the east edge within the band (wrong: east_valid)

Setup missed by 133.5 ps (TNS -32,909 ps, hold -5.4 ps). Failing endpoints by
unit, from ``timing_units.rpt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - readers (``gen_copy.u_reader``)
     - 291
     - -133.5
   * - ``u_loader``
     - 132
     - -87.9
   * - level 2 nodes
     - 43
     - -68.1
   * - ``u_slot_assigner``
     - 170
     - -63.5
   * - ``u_west_if``
     - 13
     - -40.4
   * - ``u_config``
     - 10
     - -19.9

The worst path runs inside one reader, from ``leaf_data[30]_reg`` to
``leaf_data[41]_reg``, through 21 cells (compare, select and leaf FIFO write in
one cycle). The level-3 link met by 0.6 ps, the SRAM writes by 124 ps and the
SRAM reads by about 500 ps.

Three changes followed. The placement density went from 0.60 to 0.45, so the
placer spreads logic into the columns before it fills a channel. Setup repair
(sizing and buffering on RVT and LVT, no SLVT) now runs after legalization: on
run 1's database alone it took the worst slack from -133.5 ps to -3.1 ps, with
1,152 cells resized, 64 buffers added and 0.1% more area. The side pins went
from a pitch of 5 M4 tracks to 4, which spans 15.7 um for the east bus.

Run 2: channels at the block average
------------------------------------

All channels came within a point of the block average::

   check: block standard cell density 40.8%
   check: pass channel A at 39.6% within the block average plus growth (47.0%)
   check: pass channel B at 39.3% within the block average plus growth (47.0%)
   check: pass channel C at 39.2% within the block average plus growth (47.0%)
   check: pass channel D at 39.6% within the block average plus growth (47.0%)
   check: pass channel E at 40.8% within the block average plus growth (47.0%)
   check: region band   189.4 x  26.2 um, density  41.0%
   check: region west    14.7 x 110.2 um, density  37.8%
   check: region east    14.9 x 110.2 um, density  41.5%

Setup closed to -32.8 ps (TNS -1,705 ps, hold -4.6 ps), inside the -47 ps
target. The worst path is inside the level-3 node, from its FIFO entry back to
the same FIFO (``u_level3.gen_fifo_a.entry0[16]_reg`` to ``entry0[12]_reg``),
which is the node's compare, select and refill loop. The readers follow at
-31.6 ps and the level-2 nodes at -12.4 ps. The root link met by 33.3 ps.

The check then failed on the columns, 14.69 um and 14.90 um, because the
channel scaling aimed at exactly 15 um and the snap to the 0.432 um grid went
below it. The columns now aim one grid step inside the range.

Run 3
-----

With columns of 15.55 um and 15.33 um, every item of the plan check passed,
and setup closed to -0.9 ps::

   timing: setup WNS -0.9 ps, TNS -1.7 ps, hold WNS -3.9 ps at the slow corner
   check: block standard cell density 40.0%
   check: pass channel A at 38.7% within the block average plus growth (46.0%)
   check: pass channel B at 38.5% within the block average plus growth (46.0%)
   check: pass channel C at 38.5% within the block average plus growth (46.0%)
   check: pass channel D at 38.0% within the block average plus growth (46.0%)
   check: pass channel E at 39.8% within the block average plus growth (46.0%)
   check: region band   189.0 x  26.2 um, density  40.2%
   check: region west    15.6 x 110.2 um, density  36.7%
   check: region east    15.3 x 110.2 um, density  41.7%
   check: pass 8 chains balanced within one flop (1044 to 1045)
   check: PASS

The two failing endpoints are inside a level-2 node (-0.9 ps, its FIFO entry
back to itself) and inside a reader (-0.8 ps). The level-3 link met by 3.2 ps,
the root's link from reader 4 by 5.4 ps, the SRAM writes by 88.9 ps and the
SRAM reads by 493 ps. The one hold miss (-3.9 ps) runs from ``scan_in[3]`` to
``u_sync.stage2_reg``, and hold is repaired after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Core (um)
     - 211.2 x 103.7
     - 219.0 x 110.2
     - 219.9 x 110.2
   * - Channels A to D, E (um)
     - 35.0, 27.2
     - 35.9, 34.1
     - 35.9, 33.7
   * - West, east column (um)
     - 15.1, 15.3
     - 14.7, 14.9
     - 15.6, 15.3
   * - Placed utilization
     - 55.8%
     - 56.3%
     - 55.6%
   * - Densest channel against the average
     - 50.9% / 37.9%
     - 40.8% / 40.8%
     - 39.8% / 40.0%
   * - Spare groups, share of cell area
     - 83, 2.42%
     - 102, 2.42%
     - 102, 2.40%
   * - Chain length
     - 852
     - 1,017 to 1,018
     - 1,044 to 1,045
   * - WNS, TNS (ps)
     - -133.5, -32,909
     - -32.8, -1,705
     - -0.9, -1.7
   * - Hold WNS (ps)
     - -5.4
     - -4.6
     - -3.9
   * - Design area (um2)
     - 12,228
     - 13,590
     - 13,477
   * - Placement stage (s)
     - not timed
     - 1,356
     - 1,015

One global route of run 3's database (signal layers M2 to M7, the kit's 0.25
adjustment) reported no overflow and 438,339 um of wire::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              489521        226524           46.27%             0 /  0 /  0
   M3              662060        186419           28.16%             0 /  0 /  0
   M6              418581         64962           15.52%             0 /  0 /  0
   Total          3060721        593040           19.38%             0 /  0 /  0

The early sign-off run (``signoff run signoff/ocg.toml --early``) passed the
lock, the taps, the exceptions and the constrained check on run 3's database.
It failed only on the port budgets of ``scan_in`` and ``scan_out`` in mode
``func``, which no port entry of the sign-off configuration covers yet.

Later runs of the same flow on newer netlists (49,411 cells, 6,489 um2, core
223.8 x 110.2 um) met setup at +1.4 ps with hold at -2.6 ps, 115 spare groups
(2.61%) and chains of 1,099 to 1,100 flops, and the plan check passed. The
floorplan drop on VDD rose to 2.68% on that outline (VSS 1.42%), still fed from
8 VDD bumps. Its cause was not examined, and it leaves little margin.

IR drop at floorplan
--------------------

The floorplan stage loads each SRAM with 4 mW and spreads an estimated 25 mW of
logic evenly over the tap cells, at 0.7 V. Bumps sit on a 50 um pitch per rail,
VSS half a pitch from VDD in both axes, centred on the die, and each bump feeds
the M9 straps of its net under its 16 um pad. The strap pitch over the macros
was set from these runs:

.. list-table::
   :header-rows: 1

   * - Die
     - M5 pitch over the SRAMs
     - VDD drop
     - VSS drop
   * - run 1, 215.6 x 108.0 um
     - 2.7 um
     - 1.39%
     - 1.25%
   * - run 1, 215.6 x 108.0 um
     - 10.8 um
     - 1.51%
     - 1.48%
   * - run 3, 224.2 x 114.5 um
     - 5.4 um
     - 1.90%
     - 1.46%

The worst nodes are row ends beside the macros, not the macros, which see
about 1%. The pitch over the SRAMs moves the drop by a tenth of a point, so it
was set to 5.4 um, the core pitch, to leave M5 tracks over the macros for
routing. Every figure is under the 3% limit with half of it to spare, which is
the margin that the chip level and the real logic power will take.

Checks seen to fail
-------------------

The plan check failed on a copy of run 1's database with the macro in slot N1
turned to R90 and ``west_valid`` moved to the south edge (exit status 1)::

   check: FAIL macro N1 gen_copy\[0\].u_sram.u_ram is R90, planned MY or R180
   check: FAIL macro N1 is flush with the north core edge
   check: FAIL no cell within 1.08 um of a macro (157 found: ...)
   check: FAIL no row inside a macro keep-out (71 found)
   check: FAIL 70 pins on the west edge within the band (wrong: west_valid)

The flow's own gates each stopped a run. Before scan stitching, every scan
input was an unconstrained endpoint (``Warning: There are 6864 unconstrained
endpoints.``), so the constraint check now runs after stitching. Spare cells
marked do-not-touch kept their supply pins off the grid
(``check: 2716 supply pins are not connected``), so the spare script connects
them itself. Repair buffers left unconnected supplies until a second
``global_connect``. A scratch session that loads the bad database as the placement stage does,
with one extra constraint on a port that does not exist, printed::

   [WARNING STA-0366] port 'west_vallid' not found.
   check: macro gen_copy\[0\].u_sram.u_ram is turned to R90
   check: macro gen_copy\[0\].u_sram.u_ram lies outside the core
   Error: ..., 4 check: 2 illegal macro placements

A make step fails on the first of those lines as well as on the error.

Not checked
-----------

Hold is read with ideal clocks and is not repaired before the clock tree.
The fast corner was not run. Paths through the SRAMs use its typical view
without the extra derate that such a view needs at sign-off.
