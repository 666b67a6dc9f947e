Spare, Vt and scan shift checks
===============================

The placed block carries 115 spare groups, eight scan chains of ``SDFHx1``
and a mix of RVT and LVT cells. The sign-off command measures none of these
targets, so three of the project's own checks read them from a database:

.. list-table::
   :header-rows: 1

   * - Command
     - Script
     - What it reads
   * - ``make spare-check``
     - ``flow/check/spare_check.py``
     - area share, reach, contents, ties, clock and chain of every spare group
   * - ``make vt-check``
     - ``flow/check/vt_share.py``
     - RVT, LVT and SLVT shares of the standard cells
   * - ``make scan-shift``
     - ``tests/scan/shift.sh``
     - a shift simulation of the written netlist through all eight chains

Each target reads ``build/flow/place/ocg.odb`` and never starts a stage. Set
``DB`` to read a later stage, for example ``make spare-check
DB=build/flow/cts/ocg.odb``. Physical-only cells (taps, fill) are left out of
every count.

Placed database
---------------

All three checks passed on the placed database of ``make place``. The spare
check printed::

   check: pass spare area 193.7 um2 is 2.73% of 7085.4 um2 of logic cells, within 2 to 3%
   check: pass every group holds 2 NAND2, 2 NOR2, 2 AOI21, 1 AOI22, 1 AOI222, 3 INV, 1 BUF, 1 AO22, 1 SDFH, 1 TIELO (0 differ)
   check: pass 29 groups hold 2 MAJx2 each
   check: pass MAJx2 exactly in the groups within 20 um of u_slot_assigner (0 too far, 0 near without)
   check: pass 48121 cells with a whole group within 20 um, farthest 16.0 um (place5901), 0 beyond
   check: 16 groups with a member more than 20 um from their tie cell (spare_003 41.1 um, spare_006 24.5 um, ...)
   check: pass every spare input on a tie cell net (0 floating, 0 on other nets)
   check: pass 115 spare flops clocked from core_clk and scan_clk (0 not)
   check: pass spare flop clocks ungated (0 behind a clock gate)
   check: pass every spare flop has SI and QN on a chain (0 not)
   check: PASS

The share counts every spare cell, the majority cells included, against the
logic cells outside the groups. The spare script reports 2.61% because it
sizes the groups before the majority cells and the timing repair. A cell is
counted as covered only when every member of one group lies within 20 um of
it.

The Vt check printed::

   check: 49904 standard cells in ocg, 7279.1 um2 (physical-only cells left out)
   check: RVT   41091 cells,  82.3% of cells,  55.9% of area
   check: LVT    8813 cells,  17.7% of cells,  44.1% of area
   check: SLVT      0 cells,   0.0% of cells,   0.0% of area
   check: pass SLVT share 0.0% of cells, at most 32%

The scan shift writes the netlist with ``write_verilog`` (``TAPCELL`` left
out), builds the cell models with Yosys ``read_liberty`` from the TT views of
the kit into ``build/checks/scan/cells.v``, and takes the clock gate and a stub
of the SRAM from ``tests/scan/models``. The Liberty view of the clock gate has
only a state table, so that model is written by hand. The testbench holds
``scan_mode`` and ``scan_en`` high, runs ``scan_clk`` at 10 ns and shifts a
walking 1, a walking 0, then 0101 and 0011 into every chain, with the walking
bits at a different place in each chain. It compares 128 bits at every ``scan_out`` after exactly the chain
length read from ``build/flow/place/ocg.chains``. A chain of odd length
inverts, because ``SDFHx1`` has only ``QN``. The run takes about 2.5 minutes::

   scan: chain 0, 1099 flops, inverting, 128 bits checked, 0 wrong
   scan: chain 1, 1100 flops, not inverting, 128 bits checked, 0 wrong
   ...
   scan: chain 7, 1100 flops, not inverting, 128 bits checked, 0 wrong
   SHIFT PASS

Checks seen to fail
-------------------

Each check was run on a bad copy in ``build/checks/bad`` and failed with exit
status 1 (2 through make).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Placed database
     - Bad input result
   * - Spare
     - ``spare_042_nor2x1_3`` deleted
     - PASS
     - FAIL, ``spare_042 (NOR2 1/2)``
   * - Vt
     - three in five RVT cells swapped to their SLVT masters
     - PASS, SLVT 0.0%
     - FAIL, SLVT 47.4%
   * - Scan shift
     - ``SI`` of ``u_config.tile_below[5]_reg``, flop 501 of chain 3, tied to ``1'b0`` in the netlist
     - PASS
     - FAIL, 64 wrong bits on chain 3

The commands and the failing lines::

   $ make spare-check DB=build/checks/bad/spare_removed.odb
   check: FAIL every group holds 2 NAND2, 2 NOR2, 2 AOI21, 1 AOI22, 1 AOI222, 3 INV, 1 BUF, 1 AO22, 1 SDFH, 1 TIELO (1 differ: spare_042 (NOR2 1/2))
   check: FAIL, 1 items

   $ make vt-check DB=build/checks/bad/slvt_heavy.odb
   check: SLVT  23655 cells,  47.4% of cells,  32.3% of area
   check: FAIL SLVT share 47.4% of cells, at most 32%
   check: FAIL, 1 items

   $ SCAN_DIR=build/checks/scan_cut SCAN_NETLIST=build/checks/bad/ocg_cut.v bash tests/scan/shift.sh
   scan: chain 3 shift 1105 scan_out 0, expected 1
   scan: chain 3, 1100 flops, not inverting, 128 bits checked, 64 wrong
   SHIFT FAIL: 64 wrong bits

A first Vt copy with two in five cells swapped came to 31.6% and passed, which
is correct at a 32% ceiling.

Clock tree database
-------------------

On a copy of the clock-tree database all three checks passed (spare share
2.49%, SLVT 0.3%, every chain shifted). The 115 spare flops sit on 59 leaf
nets there, and 66 of them on leaves without a design flop.

Not checked
-----------

Sixteen groups are split. Up to 9 of their 15 cells stand 24.5 to 41.1 um
along the same row from their tie cell (``spare_077``, ``spare_088``,
``spare_099`` and ``spare_110`` have the tie at x 137.7 um and the flop at
x 179.0 um). The cause in the spare script was not examined. The check prints
these groups but does not fail on them, because the plan gives no limit on the
size of a group. Every cell still has a whole group within 16.0 um.

The shift simulation is zero-delay, so it shows the connectivity and polarity
of the chains, not shift timing. The polarity rule assumes that the scan paths
hold buffers only. An inverter added on a scan path by a later stage will fail
the simulation. The chain lengths come from the placement's chain file, so
the simulation of a later stage relies on no stage reordering the chains. The
cell models are built once and then reused from ``build/checks/scan``. The
capture and the SRAM contents are not simulated.
