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
     - area share, reach, group size, contents, ties, clock and chain of every
       spare group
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

All three checks passed on the placed database of ``make place`` at commit
0823630. The spare check printed::

   check: pass spare area 194.0 um2 is 2.73% of 7105.6 um2 of logic cells, within 2 to 3%
   check: pass every group holds 2 NAND2, 2 NOR2, 2 AOI21, 1 AOI22, 1 AOI222, 3 INV, 1 BUF, 1 AO22, 1 SDFH, 1 TIELO (0 differ)
   check: pass 30 groups hold 2 MAJx2 each
   check: pass MAJx2 exactly in the groups within 20 um of u_slot_assigner (0 too far, 0 near without)
   check: pass 48351 cells with a whole group within 20 um, farthest 14.1 um (_74544_), 0 beyond
   check: pass every member within 3 um of its tie cell, farthest 1.75 um (0 groups beyond)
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

   check: 50136 standard cells in ocg, 7299.5 um2 (physical-only cells left out)
   check: RVT   41310 cells,  82.4% of cells,  56.0% of area
   check: LVT    8826 cells,  17.6% of cells,  44.0% of area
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
   * - Spare, group size
     - ``spare_042_nor2x1_3`` moved 10 um along its row
     - PASS, farthest member 1.75 um
     - FAIL, ``spare_042 10.6 um``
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

   $ make spare-check DB=build/checks/bad/spare_spread.odb
   check: FAIL every member within 3 um of its tie cell, farthest 10.57 um (1 groups beyond: spare_042 10.6 um)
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

The spread copy was written by a short OpenDB script that sets the cell to
PLACED (OpenDB refuses to move a FIRM cell), moves it by 10 um in x, sets it
back to FIRM and writes the database. The same check also fails on the
placement of commit cda2a6b, with 115 groups beyond 3 um and ``spare_110`` at
41.3 um.

Clock tree database
-------------------

On a copy of the clock-tree database all three checks passed (spare share
2.49%, SLVT 0.3%, every chain shifted). The 115 spare flops sit on 59 leaf
nets there, and 66 of them on leaves without a design flop. That database
was read before the group size check was added and has not been read again.

Split spare groups
------------------

The placement of commit cda2a6b had sixteen groups whose members stood 24.5 to
41.3 um from the tie cell, always in one row. The spare check of that commit
printed these groups without failing::

   check: pass 48407 cells with a whole group within 20 um, farthest 16.4 um (_69116_), 0 beyond
   check: 16 groups with a member more than 20 um from their tie cell (spare_003 41.1 um, spare_006 24.5 um, spare_016 41.1 um, spare_019 24.5 um, spare_029 41.1 um, spare_032 24.5 um)

All sixteen lie in rows that are cut by SRAM keep-outs, at y 8.1 to 44.82 um
between the south SRAMs and y 69.39 to 106.11 um between the north ones. In
``spare_003`` the tie cell and seven gates fill the segment from 66.96 um to
its end at 69.606 um. The other seven cells, the flop included, stand from
105.354 um in the next segment of the same row, beyond the two SRAMs between
70.72 and 104.16 um. The placer tried every segment of the nearest row before
any other row, so a cell that no longer fitted at the keep-out jumped over the
SRAM instead of going to the row 0.27 um above it. The grid points were kept clear of the keep-outs
but not by the length of a group, which was 7.5 um in one row.

The reserve step now places each group as one block of 65 sites over two
adjacent rows, clear of tap cells and segment ends, with room for the MAJx2
pair. The pair is placed in every block and removed after global placement
from the groups away from the slot assigner. The reserve step and the spare
check both fail when a member centre lies more than 3 um from its tie cell
centre (the specification's bound).

=====================================  =============  =============
Figure                                 cda2a6b        0823630
=====================================  =============  =============
Groups beyond 3 um                     115            0
Groups beyond 20 um                    16             0
Farthest member from its tie cell      41.3 um        1.75 um
Farthest cell from a whole group       16.4 um        14.1 um
Spare share                            2.73%          2.73%
Groups with MAJx2                      31             30
=====================================  =============  =============

Every group of the old placement exceeds 3 um, because a group in one row is
7.5 um long with the tie cell at its start.

On the new placement ``make plan-check`` passed, and ``signoff run
signoff/ocg.toml --early`` gave SIGNOFF PARTIAL with placement, exceptions,
constrained and sdc passed. The placed setup WNS moved from 0.2 ps to
-0.6 ps, on one path from ``gen_level2[0].u_node`` to
``u_level3.gen_fifo_a.entry0[11]_reg``::

   timing: setup WNS -0.6 ps, TNS -0.6 ps, hold WNS 21.2 ps at the slow corner

The clock tree, routing and final stages were not run on this placement, so
the spare check has not read a later database with the new groups.

Not checked
-----------

The shift simulation is zero-delay, so it shows the connectivity and polarity
of the chains, not shift timing. The polarity rule assumes that the scan paths
hold buffers only. An inverter added on a scan path by a later stage will fail
the simulation. The chain lengths come from the placement's chain file, so
the simulation of a later stage relies on no stage reordering the chains. The
cell models are built once and then reused from ``build/checks/scan``. The
capture and the SRAM contents are not simulated.
