Trial ECO of revision B change 1
================================

Change 1 (z-range clip) was wired from spare cells into a copy of the placed
database of ``make place`` at commit bb3533b (SHA-256 of the database starts
with ``e5b7a4f9164e6706``). It was timed at SS (0.63 V, 100 C) with the
functional SDC and its 5% derates, ideal clocks and wires estimated from
placement. The flow's own keep-stage bound is not read by the trial, so the
slacks are against the full period. The gates are listed in *Revision B
change 1 gate list*, and the RTL form is ``eco/revb_change1.patch``.

The change takes 27 spare gates from 9 groups, within the limit of 30, and
leaves every cell where it was. In this placement ``u_config.z_active`` is
moved beside the slot assigner after global placement, so the 16 operand
wires are short and no timing exception is needed:

.. code-block:: text

   timing: before the change, keep stage 115.2 ps, slot counter 132.4 ps, z range registers onward 159.4 ps, design 0.2 ps
   eco: 27 spare gates from 9 groups: spare_035 spare_048 spare_049 spare_050 spare_067 spare_068 spare_069 spare_078 spare_079
   timing: keep stage                              115.2     71.3 ps
   timing: slot counter                            132.4    132.4 ps
   timing: z range registers onward                159.4     94.7 ps
   timing: keep stage loses 43.9 ps to the change

The keep stage keeps 71.3 ps with the change, so the 60 ps reserve holds on
estimated wires, with 11.3 ps left for the detour of routed ECO wires. The
design's worst path (+0.2 ps, including the flow's keep-stage bound) now ends
in the loader's input filter at ``u_west_if.entry0_in_range``, which reads the
moved registers over about 130 um. The slot counter is not touched.

The rest of this record is the run on the earlier placement, which found
finding R15 of *Design review*. There ``u_config.z_active`` sat beside the
input filter.

Earlier placement
-----------------

With the comparator chains beside the queue
head, the paths that start at the queue head cost the keep stage 1.2 ps and
the slot counter loses 0.4 ps. The 16 z-range operand wires were the open
problem. ``u_config.z_active`` was placed at x = 66 to 76 um, about 120 um west
of the slot assigner (most of its cells lie at x = 183 to 220 um), and each
operand branch cost about 95 ps. The specification places the z-range
registers near the read-back mux at the east end, so that their nets already
pass the slot assigner, and that placement did not.

How it was run
--------------

You can repeat the trial from the repository's root with::

   make eco-trial

The target copies ``build/flow/place/ocg.odb`` into ``build/eco/trial/`` and
runs ``eco/change1_trial.py`` on the copy. Set ``ECO_DB`` to use another
database, ``ECO_DIR`` for another folder and ``ECO_ANCHOR`` to ``key`` (the
default, chains beside the queue head) or ``range`` (chains pulled halfway
toward the z-range registers). Each run writes the changed database, the gate
placement (``change1_gates.txt``), the timing paths (``change1_timing.rpt``)
and the log into that folder. The target does not start a placement.

The figures below come from a copy of ``6_detail.odb`` whose SHA-256 starts
with ``3a869f09ba927162``. The script needed no change for the new netlist. It
finds the keep-stage load enable (``pop``, net ``_34859_``) as the select
shared by ``k_key`` and ``k_end``, and it falls back to the two-gate form of
the first-record fix, because the flag's enable is now ``load_keep`` and not
the keep-stage load enable. From the ``key`` run:

.. code-block:: text

   eco: keep-stage load enable is _34859_, 5 buffered copies
   eco: tile-first logic is of another form, so D is gated
   eco: 27 spare gates from 8 groups: spare_036 spare_037 spare_048 spare_049 spare_050 spare_051 spare_068 spare_069
   eco: 53742 cells, none added or moved
   timing: design worst path ends at u_slot_assigner.tile_first_reg/D
   timing: keep stage loses 95.3 ps to the change
   timing: with the z range over two cycles, keep stage 29.7 ps, 1.2 ps below revision A

Run on its own output (``ECO_DB`` set to a changed database), the script
stops and ``make`` returns status 2:

.. code-block:: text

   eco: change 1 is in this database already

Slacks
------

Setup slack at SS in ps. The keep stage covers every register of the slot
assigner except the slot counter. "Over two cycles" applies a two-cycle setup
exception from ``u_config.z_active`` to the in-range flop and the
``tile_first`` flag.

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After, chains at the key
     - After, chains toward the range
   * - Keep stage
     - 30.9
     - -64.4
     - -43.8
   * - Keep stage, z range over two cycles
     -
     - 29.7
     - -43.8
   * - Queue head through the chains
     -
     - 29.7
     - -43.8
   * - In-range flop D
     -
     - -31.8
     - -5.5
   * - In-range flop to keep and increment
     -
     - 120.5
     - 101.7
   * - From the z-range registers
     - 294.3
     - -64.4
     - 12.1
   * - From the z-range registers, over two cycles
     -
     - 150.3
     - 189.8
   * - Slot counter
     - 88.3
     - 87.8
     - 87.8
   * - Whole design
     - 2.4
     - -64.4
     - -43.8

The worst new path runs from a z-range register through both chains into the
``tile_first`` flag. Its first two stages show the long operand wire:

.. code-block:: text

     3   25.4  243.9  152.1  152.1 v u_config.z_active[8]_reg/QN (SDFHx1_ASAP7_75t_L)
     1    3.2   35.5  163.0  315.1 v spare_049_maj_0/Y (MAJx2_ASAP7_75t_R)

From the queue head the same MAJx2 is reached at 221.0 ps. Rule R2 keeps the
z range constant while records of a tile reach the slot assigner, and a new
range is applied only after every earlier end record has left the queue head,
so the z-range paths can take two cycles. With that exception the ``key`` run
holds the keep stage within 1.2 ps of revision A, and the z-range paths keep
150 ps, which also covers the branch load they add to ``z_range_next``. Pulling
the chains toward the z-range registers shortens the operand wires but
lengthens the key wires, so the queue head then misses by 43.8 ps and no
exception helps.

Reserve
-------

On that placement the reserve was planned as 60 ps at SS, with the chains
beside the queue head and a two-cycle exception from ``u_config.z_active`` in
revision B's SDC. The trial cost 1.2 ps on estimated wires, and the rest covers the detour
of routed ECO wires on M2 and up. The slot counter keeps its 60 ps as well,
because the change costs it 0.4 ps. That placement did not hold the
keep-stage reserve, because the keep stage had 30.9 ps.

Without the exception the best trial loses 74.7 ps before any routing, so a
60 ps reserve would not hold there. Moving ``u_config.z_active`` beside the
slot assigner removed the cause, and no exception is needed now.

First trial
-----------

The first trial ran on two placements of the earlier RTL, with
``u_config.z_active`` at about x = 30 um and x = 115 um. It took 27 gates from
10 groups. The queue head cost the keep stage 16 to 19 ps. The z-range wires
cost the keep stage 49.8 ps in one placement and slowed the loader's z filter
by 118 ps in the other. That RTL's keep register loaded only on
``load_keep``, and its z filter read ``z_active`` directly.

RTL patch
---------

``eco/revb_change1.patch`` applies with ``patch -p1`` to a copy of the
committed RTL. Besides the slot assigner it adds a ``z_range`` output to
``ocg_config``, because the top level now carries only ``z_range_next``. The
patched RTL lints clean with ``verilator --lint-only -Wall`` (with the cell
models in ``rtl/models``). Without the new ``z_range`` declaration in
``ocg.sv``, the lint stops on an implicit 1-bit net.

The testbench was built with ``verilator --binary --timing`` on the patched
RTL and run for all 11 cases. With the committed cases, which expect revision
A, 7 runs stop at the first clipped record, for example:

.. code-block:: text

   BENCH FAIL latency: east word 1703 is record b0 z20 y29 x39 slot 1698 mask 0x0000200, expected record b0 z19 y29 x39 slot 1698 mask 0x0000001 at cycle 2666 (1703 east words checked)

The runs ``workload``, ``reset``, ``random`` with seed 1 and ``scan`` pass
unchanged. With the clip added to a scratch copy of the reference model and
the cases regenerated, all 11 runs pass. The regenerated ``random`` case with
seed 2 has a tile whose first record is clipped while a slot-base load is
pending. Without the ``in_z_range`` condition on ``tile_first`` that run
fails:

.. code-block:: text

   BENCH FAIL random_2: east word 6449 is end record slot 940389, expected end record slot 674739 at cycle 23554 (6449 east words checked)

Not checked
-----------

- No routing. Wires are estimated from placement with the kit's wire RC.
- Clocks are ideal, and hold was not timed (the FF views were not loaded), so
  the two-cycle exception's hold side is unchecked.
- The changed netlist was neither checked for equivalence with the patched RTL
  nor simulated. Its logic follows the gate list by hand.
- No layout XOR, DRC or scan shift run. The script only checks that no cell
  was added or moved, and the spare flop stays on its scan chain.
- The revision B reference model and cases exist only as scratch copies.
- The placement was being rebuilt while this trial ran, so rerun the trial on
  the database that is frozen.
