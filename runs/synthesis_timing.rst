Synthesis timing of the first full RTL
======================================

The netlists of the full RTL were timed at the slow corner (SS, 0.63 V,
100 C) against the functional SDC, with ideal clocks, no wire load, the SDC's
5% derates and 10% on the SRAM. The figures come from these commands, from
the repository's root:

.. code-block:: sh

   make synth-timing FIFO_DEPTH=8 SYNTH_DIR=build/synth/depth8
   make synth-timing FIFO_DEPTH=4 SYNTH_DIR=build/synth/depth4

Each writes ``ocg.timing.txt`` next to its netlist. Setup misses by up to
120 ps before any wire is added, against a target of clearly positive slack,
so the loader needs more work before placement.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
   * - 4
     - -114.2
     - -8.7
     - 17.6
   * - 8
     - -120.0
     - -9.7
     - 17.6

Hold with ideal clocks only shows that no path is shorter than the hold time.

Worst path by unit
------------------

At ``FIFO_DEPTH`` = 8, by the unit that a path starts or ends in. Depth is the
number of cells on the path. The failing count is taken among the 5,000 worst
endpoints, and no SRAM path is among them.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 10 62

   * - Unit
     - Slack (ps)
     - Depth
     - Failing
     - Worst path
   * - loader
     - -120.0
     - 19
     - 132
     - ``u_west_if.entry0[27]_reg`` to ``u_loader.wr_useful[6]_reg``
   * - readers
     - 7.1
     - 19
     - 0
     - ``gen_copy[0].u_reader.leaf_count[2]_reg`` to
       ``gen_copy[0].u_reader.leaf_data[196]_reg``
   * - tree
     - 17.1
     - 18
     - 0
     - ``u_root.gen_fifo_a.entry0[29]_reg`` to
       ``gen_copy[4].u_reader.leaf_data[82]_reg``
   * - slot assigner
     - 17.1
     - 18
     - 0
     - ``u_slot_assigner.entry0[1]_reg`` to ``u_slot_assigner.entry1[36]_reg``
   * - east
     - 120.4
     - 6
     - 0
     - ``east_ready`` to ``u_east_if.out_data[79]_reg``

At depth 4 the slot assigner misses by 3 ps
(``u_slot_assigner.entry0[19]_reg`` to ``u_slot_assigner.entry0[22]_reg``),
and every other unit is as above within 20 ps.

Causes
------

The loader's worst paths run from the west entry register through the
z-range compare (OR4 and two OR5 stages) and the lane compaction select into
the write-data and useful-word registers, 19 to 21 cells in one cycle:

.. code-block:: text

     3    2.1   41.3   80.9  435.8 v _50056_/Y (OR5x1_ASAP7_75t_R)
     3    2.1   41.3   93.9  529.8 v _50057_/Y (OR5x1_ASAP7_75t_R)
     1    0.6   20.1   57.8  587.6 v _50087_/Y (OA211x2_ASAP7_75t_R)

The compare and keep logic take about 530 ps of the path (from 59 to 588 ps).
They can move ahead of the west entry registers, where the input budget
leaves about 535 ps, or get a stage of its own, which the latency table must
then show.

The tree and the reader paths meet timing by 7 to 17 ps with no wire. The
worst tree path is the root's compare, select and pop into the leaf FIFO of
reader 9, and the level-3 and root links add 65 to 90 um of wire after
placement, so these paths need margin too.

The 64 write-data nets of the SRAM copies are each driven by an x1 inverter
with 47 fF of SRAM pins. These are 64 slew and capacitance violations that
synthesis cannot see and placement repair will buffer. They no longer sit on
a setup path.

Before and after
----------------

The first netlist had the loader's write-data register driving both the
nine SRAM copies and the word-range logic, so the x1 inverter on the SRAM
load sat on the loader's worst path (480 ps for two cells). The slot-assigner
and load-slot registers each drove 50 to 100 loads through chains of
fan-out 10 buffers. The RTL was changed between these runs.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH`` = 8
     - WNS (ps)
     - TNS (ns)
     - Loader (ps)
     - Slot assigner (ps)
     - Readers (ps)
     - Tree (ps)
   * - First netlist
     - -318.6
     - -87.5
     - -318.6
     - -112.8
     - -64.0
     - 57.0
   * - Second netlist
     - -108.9
     - -6.5
     - -108.9
     - 54.0
     - -36.1
     - -5.2
   * - Latest netlist
     - -120.0
     - -9.7
     - -120.0
     - 17.1
     - 7.1
     - 17.1

A trial without ABC buffering (depth 8, first RTL) left the logic cells
unchanged and made WNS -1,528 ps, so the netlists keep ABC's buffers.

After the RTL changes
---------------------

The paths above were then fixed in the RTL, each at its cause, with no timing
exception. The same commands at ``FIFO_DEPTH`` = 8 give these figures:

.. list-table::
   :header-rows: 1

   * - Path
     - Before (ps)
     - After (ps)
     - Change
   * - west register to loader write data
     - -120.0
     - +140.8
     - z-range filter moved into the west input register
   * - loader settings to useful flags
     - -58.6
     - +138.9
     - tile settings copy with the outer bounds already formed
   * - reader word to bound flag
     - +7.1
     - +62.9
     - leaf FIFO as head register and ring, gap flags formed at SRAM read
   * - level-2 compare and pop
     - +39.5
     - +108.9
     - compare built in nibbles, pop selected last
   * - link level 2 to level 3
     - +158.5
     - +141.7
     -
   * - link level 3 to root
     - +166.6
     - +198.6
     -
   * - slot assigner keep and increment
     - +17.1
     - +276.9
     - increment split at bit 10 with a registered carry flag
   * - starve flag to SRAM grant
     - +212.6
     - +773.4
     - starve registered before the grant

The worst path is now ``west_data`` to the west input register's in-range
flag at +62.0 ps, a port path. TNS is 0 and the worst hold is +17.6 ps with
ideal clocks. The cell count rose from 47,037 to 49,361
(*Cell count by leaf FIFO depth*). Placement of this netlist is recorded in
*First placement*.

Not checked
-----------

No wire load or placement is modelled, so the paths across the macro field
(write bus, level-3 and root links) will lose more after placement. The
slow-corner SRAM timing rests on the kit's typical-only SRAM model and is an
estimate. Shift mode was not timed here, because OpenSTA leaves the registers
behind a clock gate with its test enable held high untimed. The RTL changed
again after the latest netlist, so rerun the commands above for current
figures.
