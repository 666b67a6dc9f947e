Cell count by leaf FIFO depth
=============================

The leaf FIFO depth (``FIFO_DEPTH``) is the parameter that moves the size of
the block the most. It was synthesized at each even depth from 2 to 8, with
the full RTL and the synthesis settings of ``flow/synth/synth.tcl`` (slow
corner, flops on LVT, logic on RVT, flattened, no adder map). Scan flops are
not in these netlists yet. The swap to ``SDFHx1`` changes the flop area but
not the count.

The table was made with this command, from the repository's root:

.. code-block:: sh

   for depth in 2 4 6 8; do
       make synth FIFO_DEPTH=$depth SYNTH_DIR=build/synth/depth$depth
   done

Each run writes ``ocg.count.txt`` and ``ocg.stat.txt`` in its folder. Logic
cells are all cells except buffers and tie cells, as the size check counts
them. Cell area is the standard-cell area in um2 and leaves out the nine SRAM
macros (6,190 um2 by their Liberty).

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - All cells
     - Logic cells
     - Flops
     - Cell area (um2)
   * - 2
     - 37,985
     - 34,695
     - 6,076
     - 4,963.8
   * - 4
     - 40,807
     - 37,324
     - 6,733
     - 5,375.6
   * - 6
     - 43,936
     - 40,032
     - 7,381
     - 5,810.7
   * - 8
     - 47,037
     - 42,801
     - 8,038
     - 6,232.0

Each step of two entries adds 2,800 to 3,100 cells, about 650 flops and
410 to 440 um2. Depth 8 comes nearest the planned 48,000 cells, with 47,037
cells in all (42,801 logic cells). Depth 4, at which the throughput target is
set, gives 40,807 cells.

The counts depend on the synthesis settings, and in particular on the buffers
that ABC inserts, which placement repair later rebuilds. Buffers and tie cells
are 8.5 to 9.0% of all cells.

The RTL was still changing while these runs were made, and the count at
depth 4 moved between 37,213 and 40,807 cells from one edit to the next. Run
the command again at RTL freeze, before the outline is fixed.

After the timing changes
------------------------

The loader, reader, tree and slot-assigner changes that closed timing at
synthesis (*Synthesis timing of the first full RTL*) added registers and duplicated some
high-fanout ones. The two depths nearest the estimate were synthesized again
with the same command on that RTL:

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - All cells
     - Logic cells
     - Flops
     - Cell area (um2)
   * - 6
     - 46,407
     - 42,686
     - 8,026
     - 6,082.0
   * - 8
     - 49,361
     - 45,344
     - 8,683
     - 6,480.8

Depth 8 is 1,361 cells above 48,000 and depth 6 is 1,593 below, so the depth
stays at 8. The throughput figure hardly moves with the depth: the workload
run gives 930 at depth 8, 927 at depth 4 and 924 at depth 2 (depths 4 and 2
were run on a copy of the RTL with the default changed, since the bench does
not override parameters).

After the first-entry change
----------------------------

The loader's start-key records (*Output coordinate generator specification*,
section First entry) added 141 flops and about 660 cells at depth 8, so the
depth was chosen again with the same command, over every depth near the
estimate, for revision A and for the speed grade, whose synthesis runs in its
own work tree (``make fast-synth FAST_DEPTH=N``). The counts are those of the
RTL of commit 1b053ba, from a clone of it:

.. list-table::
   :header-rows: 1

   * - Level, ``FIFO_DEPTH``
     - All cells
     - Logic cells
     - Flops
     - Cell area (um2)
   * - Revision A, 7
     - 48,494
     - 44,560
     - 8,491
     - 6,398.6
   * - Revision A, 8
     - 50,073
     - 46,018
     - 8,824
     - 6,587.3
   * - ``ocg_fast``, 4
     - 46,805
     - 42,990
     - 8,104
     - 6,117.6
   * - ``ocg_fast``, 5
     - 49,356
     - 45,334
     - 8,428
     - 6,380.4

Revision A at depth 7 is 494 cells above 48,000 and at depth 8 is 2,073 above,
so revision A, its revision B configurations, ``ocg_compact`` and
``ocg_ram32`` (whose RTL differs only in the SRAM wrapper) go to depth 7. The
speed grade at depth 4 is 1,195 below and at depth 5 1,356 above, so it goes
to depth 4. The outlines stay as they were: each level's floorplan settings
hold its core fixed, so a smaller netlist lowers the utilization and does not
move a die edge, a pin or a bump.
