First clock tree and routing
============================

This run took the placed database through the clock tree, global and detailed
routing, fill and the GDS stream with ``make final``. Setup is read at the slow
corner (SS) and hold at the fast corner (FF), with both corners loaded in one
session, 5% derates, 28 ps of setup and 8 ps of hold uncertainty. From the tree
onwards the functional SDC is read with the tree built, so the port delays
count from the register nearest the mean clock arrival.

Clock tree
----------

The tree is built from the clock mux output with LVT buffers (BUFx4, BUFx8 and
BUFx12) and clock wires estimated on M5. The thirteen clock gates stay in the
netlist, and the tree builder gives each gated net a tree of its own and
balances them against the ungated registers with delay buffers. The SRAM clock
pins are taken off the net before the tree is built and each SRAM is then hung
on the nearest leaf of the ungated register tree.

The first trial used clusters of 20 registers within 40 um, and some sinks
saw 84 ps of clock slew at SS. With the tree builder's own clustering, 46 of
the 8,807 clock pins are above 40 ps at SS. The worst are spare flops (up to
76 ps) and the SRAM of copy 1 (73 ps). Sign-off allows 60 ps at the typical
corner, which this flow does not load, and its clock check passed.

After the tree, before repair::

   timing: tree setup WNS -138.6 ps, TNS -1923.3 ps at SS, hold WNS -57.2 ps at FF (-66.2 at SS)

The setup misses were clock-gate enables. A gate's clock pin sits at the top of
its own subtree, about 250 ps ahead of the registers that launch its enable
(``u_sync.stage2_reg`` and ``u_config.queue_count[0]_reg`` to the reader
gates). Setup repair recovered them with 53 Vt swaps, one larger cell and
four buffers. The hold misses were mostly scan
hops (``Q`` to ``SI``) from an early branch to a late one, which sign-off times
in mode ``func`` too.

The scan enable reached the router as one net of 8,812 pins. Repair leaves a
net under case analysis alone, so the clock tree stage lifts the case analysis
on ``scan_en`` while ``repair_design`` buffers it, and sets it again. In the trial, where the net was still whole, the first
global route took four minutes. With the net buffered it takes 15 seconds.

.. list-table:: Clock arrivals after repair (``build/flow/cts/clock.rpt``)
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
     - Port registers off the mean (ps)
     - Limit (ps)
   * - SS
     - 377.2 to 461.9
     - 412.7
     - 84.6
     - 33.2
     - 47.2
   * - FF
     - 208.8 to 268.5
     - 231.2
     - 59.7
     - 21.4
     - 47.2

The limit is 5% of the 943 ps period, which is more than 30 ps. The worst
port register is ``u_sync.stage1_reg`` at both corners.

The SRAMs are the latest sinks. At SS they are clocked 13 to 62 ps after the
mean of their own reader's registers, and at FF 12 to 40 ps after. They are
balanced to their readers only to the spread of the leaves near them.

Global route
------------

Signals route on M2 to M7, clocks on M4 to M7, with the kit's 0.25 adjustment.
The first route had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              500739        205898           41.12%             0 /  0 /  0
   M3              678969        209181           30.81%             0 /  0 /  0
   M4              526620        110526           20.99%             0 /  0 /  0
   M6              425887         68486           16.08%             0 /  0 /  0
   Total          3131317        620862           19.83%             0 /  0 /  0

Timing on the global-route parasitics, before and after repair::

   timing: global setup WNS -33.8 ps, TNS -1773.7 ps at SS, hold WNS -1.2 ps at FF (16.6 at SS)
   timing: repaired setup WNS -14.1 ps, TNS -47.4 ps at SS, hold WNS 5.3 ps at FF (17.9 at SS)

The repair resized 50 cells (49 of them to a faster Vt) and added 11 setup and
8 hold buffers. The worst remaining path runs from ``u_west_if.entry0[5]_reg``
(ungated, clocked at 467 ps) to ``u_loader.wr_useful[1]_reg`` (behind the
loader gate, 394 ps), so 73 ps of the miss is skew between the branches. Since
the route had no overflow and the miss was 14 ps (47 ps in all), detailed
routing went ahead.

Detailed route
--------------

Detailed routing ran on 8 threads from the global guides and converged in
six iterations and 26 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 11,436
     - 1,423
     - 820
     - 34
     - 1
     - 0
   * - Minutes
     - 10.0
     - 9.0
     - 4.7
     - 1.8
     - 0.1
     - 0.2

It left 362,818 um of wire and 585,521 vias, and the antenna check found no
violation (the kit's technology LEF has no antenna rules). Wire by layer:
M2 107 mm, M3 129 mm, M4 74 mm, M5 15 mm, M6 39 mm, M7 0.4 mm.

Results
-------

The final stage fills every row (335,689 fill cells, taps kept), writes the
database, DEF, netlist and GDS, and times the layout extracted by OpenRCX with
the kit's rules, the same parasitics at both corners::

   timing: final setup WNS -2.0 ps, TNS -2.4 ps at SS, hold WNS -2.4 ps at FF (16.6 at SS)
   clock: core_clk at slow, insertion 350.6 to 441.1 ps, mean 386.8 ps, skew 90.5 ps, port registers within 41.1 ps of the mean (limit 47.2, u_sync.stage1_reg/CLK)
   clock: core_clk at fast, insertion 195.7 to 258.8 ps, mean 218.8 ps, skew 63.1 ps, port registers within 26.2 ps of the mean (limit 47.2, u_sync.stage1_reg/CLK)

The setup miss is the same loader path as at global route, and the hold miss
is at the address of the SRAM of copy 8 from its reader (``next_word[6]_reg``),
where the SRAM's clock arrives 20 ps after the mean of its reader's registers
at FF (17 to 46 ps over the nine copies).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree, repaired
     - Global route, repaired
     - Final, extracted
   * - Setup WNS at SS (ps)
     - 1.9
     - -14.1
     - -2.0
   * - Setup TNS at SS (ps)
     - 0.0
     - -47.4
     - -2.4
   * - Hold WNS at FF (ps)
     - 1.2
     - 5.3
     - -2.4
   * - Hold WNS at SS (ps)
     - 21.0
     - 17.9
     - 16.6
   * - Overflow
     -
     - 0
     - 0
   * - Router DRC markers
     -
     -
     - 0
   * - Design area (um2)
     - 14,413
     - 14,415
     - 14,415
   * - Utilization
     - 58%
     - 58%
     - 58%
   * - Stage time (s)
     - 449
     - 293 (global), 1,800 (detailed)
     - 395

From placement to the tree, the design area grew from 13,708 um2 to 14,413 um2.
The tree added 1,210 clock buffers (15 of them delay buffers for balancing),
repair added 882 buffers on the scan enable and 1,394 hold buffers, and 53
cells moved to a faster Vt.

The final stage was run once more after the picture script changed. The
database, DEF and netlist came out byte for byte the same, and ``strmcmp``
found no difference between the two streams.

The flow's own checks were each seen to fail. The clock report, with its
limit tightened to 1 ps on the tree's database, printed
``clock: FAIL 234 port registers at slow are more than 1.0 ps from the mean``.
The fill check, run on the routed database before fill, stopped with
``final: 1368 row segments are not filled``. The stream, before the SRAM's LEF
abstract was kept, stopped with ``final: ERROR cell fakeram_256x64 has no
layout``.

Sign-off
--------

The full sign-off run (``signoff run signoff/ocg.toml``) on this layout ended
with::

   SIGNOFF FAIL ocg (not signed off): 24 passed; failed: ir, drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

It agreed with the flow's own figures to 0.1 ps. Placement, grid, macros,
routing, LVS, clocks (slew and port skew), sdc and constrained all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Cause
   * - slack
     - setup/func/SS
     - -2.0 ps, 2 endpoints
     - skew from the ungated west interface to the loader's gated branch
   * - slack
     - hold/func/FF
     - -2.4 ps, 4 endpoints
     - worst at an SRAM address pin, with the SRAM clocked after its reader
   * - slack
     - hold/shift/SS, TT, FF
     - -114, -88, -70 ps
     - ``rst_n`` to ``u_sync.stage1_reg`` in mode ``shift``, which the flow
       does not time
   * - electrical
     - port_buffers
     - 41 ports
     - no buffer between the ports (``scan_out`` among them) and their logic
   * - ir
     - drop/VDD, drop/VSS
     - 3.64%, 3.10% (limit 3%)
     - worst at the SRAMs of copies 5 and 7, at 89.3 mW in all
   * - drc
     - rule/M4.S.2
     - 40 markers
     - 24 nm between the SRAM's own M4 pins and rails in its LEF abstract
   * - record
     - run
     - no row
     - ``runs/signoff.csv`` has no row for the design yet

The DRC markers all lie inside the SRAMs, between a signal pin at the macro
edge and the end of a supply rail 24 nm away. Both shapes come from the kit's
LEF, which the stream keeps as the macro's abstract. The stock flow leaves
the macro empty in its stream, so its blocks have none.

Not checked
-----------

Clock slew at the typical corner is read only by sign-off, whose check
passed. The spare flops and one SRAM have the largest slew. Both corners share one OpenRCX
extraction. The kit's fast RVT view of the simple gates is a later release
whose XOR and XNOR arcs do not match the slow view, so with both corners in
one session those arcs may be timed with the slow view's tables at FF. The
SRAM paths use its typical view with a 10% derate. Port delays in the final
session are placed against the mean arrival from estimated wires, before the
extracted parasitics are read.
