Output coordinate generator verification
========================================

The block is verified against a reference model written from *Output
coordinate generator interface*. The model turns a west stream of key beats and
configuration packets into the exact east stream the block must send, and the
self-checking testbench ``ocg_tb`` compares every east word with it. The
stimulus and the expected words of each run are generated ahead of time and
read by the testbench with ``$readmemh``, so the testbench itself holds no copy
of the rules.

Reference model
---------------

``model/ocg_model.py`` (Python 3, standard library only) processes the west
stream in order. At the first key beat of a tile it copies the offset enables,
field bounds, core region, z range and any pending slot-base load, so a write
inside a tile applies from the next one. Keys outside the z range are removed
on entry and keys beyond the 256th are discarded with ``STATUS.oversize`` set.
At the tile's last beat the model forms every output key with its mask, sends
those inside the core region with consecutive slots, and then the end record.

A read-back request returns the register as it stood when the request was
accepted. Between tiles its packet follows at once. Inside a tile it waits
behind that tile's end record. For each tile the model also gives:

- the merged record count, dropped records included, used by the throughput
  figure,
- whether the tile qualifies for the latency figure, that is whether its
  smallest output key lies inside the core region.

The hand-worked examples in ``tests/unit/test_model.py`` pin the model (a
single key gives 27 records, keys at the field corners, the bound tie, the
second batch near the z maximum, oversize, slot wrap and read-back order).
Run them with::

    python3 -m unittest discover -s tests/unit

Case files
----------

``model/gen_cases.py`` writes a stimulus file (``.stim``) and an expected file
(``.exp``) for each run into ``tests/cases/``. Every random choice uses a fixed
seed, so the files are the same on every machine. Regenerate them after any
change to the model or the cases::

    python3 model/gen_cases.py

Each line of a stimulus file is one 96-bit operation. The testbench carries out
one operation a cycle or more, at the falling edge of ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Operation
     - Meaning
   * - 0
     - end
     - Wait for the last expected word, then watch the east port for 64 more
       cycles.
   * - 1
     - beat
     - Offer one west beat (type in [67], last in [66], keep in [65:64], data
       in [63:0]) and hold it until it is taken.
   * - 2
     - idle
     - Hold ``west_valid`` low for the given number of cycles.
   * - 3
     - wait east
     - Hold ``west_valid`` low until the given number of expected words has
       been taken.
   * - 4
     - east mode
     - Set the ``east_ready`` pattern: always high, random with a given chance
       of high, or random runs of a given maximum length.
   * - 5
     - west gap
     - Set the chance of an idle cycle before each beat.
   * - 6
     - reset
     - Hold ``rst_n`` low for the given number of cycles and open the next
       section of expected words.
   * - 7
     - info
     - Give the total merged record count of the run.
   * - 8
     - random drive
     - Drive random west inputs, ignoring the handshake, for the given number
       of cycles. Used only before the first reset.
   * - 9
     - east hold
     - Hold ``east_ready`` low for the given number of cycles while the
       stimulus goes on.
   * - 10
     - west deadline
     - Fail the run if the west beats that follow are not all taken within
       the given number of cycles. An argument of 0 ends the deadline.

The operation code is in [95:92] and its argument in [91:68]. Each expected
line holds the east word in [80:0] (type in [80]), a flag in [82] that marks
the first record of a qualifying tile, and the tile number in [95:84].

Running the testbench
---------------------

The testbench instantiates ``ocg`` as ``dut`` with its default parameters. It
drives ``core_clk`` at the period given by ``+period_ns`` (0.943 ns when the
plusarg is absent), holds ``scan_mode``, ``scan_en`` and ``scan_in`` low and
holds ``scan_clk`` low. The scan run is the exception: it raises
``scan_mode``, drives ``scan_clk`` at 10 ns and holds ``core_clk`` low, with
``scan_en`` still low, so the block works as in functional mode on the scan
clock. The testbench must be started from the repository root, because the
case files are read from ``tests/cases/``. A build and one run with Verilator
look like this::

    verilator --binary --timing -Wno-fatal -j 4 --top-module ocg_tb -Mdir build/bench/obj \
        +incdir+tb tb/ocg_tb.sv rtl/*.sv rtl/models/*.sv -o ocg_tb
    build/bench/obj/ocg_tb +test=latency +period_ns=0.943

The port nets, the ``dut`` instance, the idle west drive and the random
draw are kept in ``tb/ocg_harness.svh``, which the four-state testbench includes as well, so
``tb`` must be on the include path of every build.

The sign-off command builds and runs every run listed in ``design.json``::

    signoff run signoff/ocg.toml --only design,bench

A run prints its progress as it goes. It ends with ``BENCH PASS`` when every
expected word arrived in order and nothing else did. Any mismatch stops the
run with a ``BENCH FAIL`` line that shows the received and the expected word.
A watchdog fails the run after 20,000 cycles without a transfer on either
port.

Besides the words themselves, every run checks that:

- a word offered on the east port stays unchanged until it is taken,
- no east word arrives beyond the expected stream,
- ``west_ready`` and ``east_valid`` are low from the third rising edge after
  ``rst_n`` falls until the third rising edge after it rises,
- ``west_ready`` rises within three cycles after reset ends.

In the scan run the synchronizer is bypassed, so the reset window is checked
from the first rising edge after ``rst_n`` falls until the first rising edge
after it rises. The latency run also fails when a qualifying tile's first
record takes more than 14 cycles, the specification's limit.

Runs
----

All runs together take about 2 s of simulation on Verilator, without the
build.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it covers
   * - ``+test=workload``
     - The sustained workload below, with ``east_ready`` high and a beat always
       offered. Prints ``FIGURE records_per_kcycle``.
   * - ``+test=latency``
     - Tiles sent one at a time into an idle block with ``east_ready`` high.
       Prints each qualifying tile's latency and ``FIGURE
       tile_latency_cycles`` with the worst one.
   * - ``+test=reset``
     - Random west inputs before the first reset, then two resets in mid
       traffic at the minimum length of 4 cycles, with records in flight,
       read-back requests queued and slot-base and z-range writes pending. A
       beat is offered in the first cycle after each reset. Register reads
       and a tile after reset check reset values and slot 0.
   * - ``+test=config``
     - Tiles whose leading keys no reader can use followed by tiles useful
       from their first word, in both tile slots, back-to-back tiles that each
       load their own slot base, settings written inside and between tiles,
       back-to-back tiles with different core regions, ``Z_RANGE`` writes inside a tile and with
       records in flight, read-back order with queued requests, slot-base
       loads, the slot counter wrapping past 1048575, ``STATUS`` clear on
       read, masked writes and reserved addresses.
   * - ``+test=limits``
     - Oversized tiles with and without the z filter, odd counts, an
       all-filtered tile between two normal ones, empty tiles, keys at x, y
       and z limits, custom field bounds, batch changes inside a tile, all
       offsets disabled and single offsets, minimum above maximum for field,
       core and z range, and lane patterns other than full pairs.
   * - ``+test=backpressure``
     - Mixed lidar and random tiles with long random ``east_ready`` runs, then
       random ``east_ready`` and random gaps on the west port.
   * - ``+test=random +seed=N``
     - Random tiles (0 to 270 keys in a small box, any batch), random
       configuration and read-back packets inside and between tiles, random
       ``east_ready`` patterns and west gaps. Seeds 1, 2 and 3 are run.
   * - ``+test=scan``
     - The block on ``scan_clk`` with ``scan_mode`` high. Random west inputs
       before the first reset, register reads of the reset values, tiles in
       both slots, mixed traffic, then a reset with records in flight, a
       read-back request queued and slot-base and z-range writes pending, and
       mixed traffic again.
   * - ``+test=slots``
     - A second tile sent while the first is held on the east port, in either
       slot order. Its beats must all be taken within 60 cycles, because a
       tile slot is free and none of the reasons the interface gives for
       holding a beat back applies. Slot-base loads and settings written
       right after a tile ends, under back-pressure, in either slot, with a
       tile between two loads that keeps counting. Tiles that send only
       their end record, each with its own slot-base load, while the east
       port stalls at random. Field bounds and offset enables written inside
       a tile, also with the tile's last key one step below the field
       minimum. Back-to-back tiles whose readers start at different words,
       and mixed traffic with ``east_ready`` in long random runs.
   * - ``+test=overlap``
     - Big tiles in either slot, each followed at once by a one-key tile, so
       that the next tile starts in the cycle in which the readers take the
       big one. A write inside each big tile moves the field minimum of the
       next, so the first useful word of every reader changes from tile to
       tile. Then tiles of random size loaded while the readers drain the
       other slot under back-pressure, and tiles whose last beat keeps two
       keys while the z filter has left a key held, which reach the loader's
       flush path.

Inside one tile the runs place at most four read-back requests, which is the
depth of the block's read-back queue. A further request inside the same tile
would wait on the west port for a queue that only drains after that tile's
end record, which can never come.

Sustained workload
------------------

The workload is a lidar-like street scene cut into full tiles as a real tiler
would cut it. The scene covers x from 0 to 255, y from 0 to 63 and z from 0 to
63 in batch 0, and the field bounds are set to that box. It contains:

- a ground surface at z = 8 + floor(x / 64) + floor(y / 48), one voxel in each
  (y, x) column,
- a curb one voxel above the ground along y = 24,
- three building walls one voxel thick: y = 3 for x from 20 to 119 (20 voxels
  high), x = 160 for y from 0 to 39 (16 high), and y = 36 for x from 180 to 249
  (24 high),
- eight cars as open box shells of 4 by 9 voxels in y and x and 3 voxels
  high, with a roof and no floor, whose lowest (y, x) corners are (8, 30),
  (9, 52), (14, 90), (10, 130), (17, 200), (8, 228), (28, 60) and (30, 110),
- five poles 14 voxels high at (y, x) = (22, 15), (22, 75), (22, 140),
  (22, 190) and (26, 240).

Walls and poles start one voxel above the ground of their own column. A car
starts one voxel above the ground at its lowest corner. The scene then holds
21,657 distinct voxels, and each is left empty with a chance of 8%, as a lidar
return is missed. A voxel takes one value of Python's
``random.Random(7).random()`` and is left empty when the value is below 0.08,
so 19,962 voxels remain. The values are drawn in the iteration order of the
CPython set that holds the scene. That order is not sorted. It follows from
CPython's tuple hashing and from the order in which ``lidar_scene`` in
``model/gen_cases.py`` adds the voxels (ground, curb, walls, cars and poles,
each in the order listed), so that function defines which voxels remain.

A tile's core region is a box that spans every z and a range of rows and
columns. Its keys are every scene voxel inside the core box grown by one voxel
on each side, which is the halo. Core boxes are laid left to right along rows
that start at y = 1, 15, 29 and so on. In each row the first box starts at
x = 1 and each further box at the next free column. Box heights are tried in
the order 14, 13, 15, 12, 16, 11, 17, 10 and 18 rows. For each height the box
takes the narrowest width, ending at x = 254 at most, at which its tile holds
at least 256 keys, and the first height at which the tile holds exactly 256
keys is used. A start column where no height gives 256 is skipped. The first
32 tiles form the workload, 23 from the row at y = 1 and 9 from the row at
y = 15. They are sent back to back, each after two configuration writes that
set its core region.

``lidar_tiles`` in the same file cuts the tiles, and ``workload_case`` builds
the run, which the command in section Case files writes as
``tests/cases/workload.stim`` and ``tests/cases/workload.exp``.

The figure is N = 1000 x M / C, rounded down, where M is the sum of the
model's merged record counts (33,771 for the 32 tiles, dropped records
included) and C is the number of ``core_clk`` edges from the edge that accepts
the first key beat to the edge that takes the last end record. The target is
at least 850 at ``FIFO_DEPTH`` = 4.

The sign-off bench builds the block with its default ``FIFO_DEPTH`` of 8,
because a sign-off bench may not override parameters. The figure at four
entries comes from its own target, which builds the same testbench and the
unchanged ``rtl/`` in Icarus Verilog with a ``defparam`` on the top
(``tests/throughput/ocg_tb_depth.sv``) and runs ``test=workload``::

    make throughput                       # FIFO_DEPTH 4, at least 850
    make throughput THROUGHPUT_DEPTH=2    # another depth

The script checks that every reader was built with the requested depth,
that the run ends with ``BENCH PASS`` and that the printed figure is at least
``THROUGHPUT_MIN`` (850 unless set). It prints ``THROUGHPUT PASS`` or
``THROUGHPUT FAIL`` and runs in about a minute, so it is part of both
``make ci`` and ``make signoff``. A missing figure, a crash or a time-out of
600 s fails the check. Note that ``FIFO_DEPTH`` on the make command line sets
the synthesized depth, not this one.

Latency measurement
-------------------

Latency is the number of rising edges from the edge that accepts a tile's last
west beat to the edge after which its first record first shows on the east
port. Only tiles that the model marks as qualifying are measured, and the run
waits for the previous tile's end record and four idle cycles before each
tile. The run includes a full tile of the scene (which does not qualify,
because its first output lies in the halo), a first record followed by dropped
halo records, held odd keys with and without the z filter, a tile at the
field's z maximum, one at its y edge, a 3x3x1 kernel, the field floor, the
second batch near the z maximum, the bound tie, a full two-batch tile and,
for each reader in turn, a tile with only that reader's three offsets
enabled, sent twice so that it lands in both slots. The run fails on a latency
above 14 cycles, and the sign-off goal checks the printed figure.

The case files of that run are locked, so the project's own latency run,
``make latency``, writes the same run with more tiles into a case folder of
its own (``python3 model/gen_cases.py --latency-bounds FOLDER``). After a
second reset it sends three tiles in which a reader's first useful word gives
it no entry at once, each twice so that it lands in both slots, then a search
over small tiles at the field bounds and last a set of tiles under sparse
offset enables:

- 13 keys in seven beats, the fifth with lane 0 alone, under a field minimum
  of (127, 250, 3), whose first record is (127, 1272, 3) with mask bits 0, 1,
  2 and 10,
- registers at their reset values, a batch 3 key alone in lane 1 of the first
  beat and two more in the last,
- four keys in two beats under a field minimum of (10, 0, 3),
- 300 tiles of 1 to 12 keys in one or two rows and one to three z planes,
  each placed at a field bound or one step inside or outside it on every axis,
  with a random field box, offset enables, batch and lane pattern (seed 61),
- 108 tiles of 2 to 8 keys, four for each reader and x offset, each drawn
  (seed 67) until the first useful word of that reader is useful only through
  its second key.

In the last set the reader's one x offset is enabled alone, or with the same
offset in some other readers, or with a sparse random mask. The keys lie one
step outside a z or y bound or at it, and the field is 1 to 6 voxels wide in
x. These tiles make the loader choose a reader's first entry from the second
key of a word for every reader and x offset, which the search meets only by
chance.

In the run's log these are tiles 0 and 1, 2 and 3, 4 and 5, 6 to 305 and 306
to 413 of the section after the second reset. They add about 16,500 cycles,
and the run takes about 0.2 s on Verilator. Every configuration measures 425
tiles.

``tests/latency/run.sh`` builds the bench on Verilator for one configuration,
writes that case folder, runs the latency test in it and prints each tile's
latency as it is measured. The configurations are ``a`` (revision A),
``fast``, ``lp``, ``ram32`` and ``revb``, for which the script patches a copy
of the sources with both changes and takes the patched generator. The bench stops at the
first tile over its limit, so the script builds a copy whose limit no tile
reaches and holds every tile to the bench's limit itself. It fails when a tile
is over the limit, when the run fails or ends without a result, and when a
tool or file is missing. The output folder is the second argument or
``LATENCY_OUT``, else a new temporary folder, and ``LATENCY_THREADS`` (4 unless
set) gives the build's threads::

    make latency                        # every configuration, in build/verif/latency
    make latency LATENCY_CONFIGS=fast
    bash tests/latency/run.sh revb build/verif/latency/revb

On the RTL of commit 2edb4ea the script failed in every configuration (with
the case folder written by this generator, ``LATENCY FAIL: 4 of 317 tiles
over 14 cycles in configuration a, worst 15`` and 22 tiles in ``fast``). The
first of the three tiles took 15 cycles, and 16 in ``ocg_fast``. The other two
took 14, and 15 in ``ocg_fast``. Two of the 280 search tiles that qualify took
15 cycles in revision A, ``ocg_lp``, ``ocg_ram32`` and revision B, and 16 of
them took 15 or 16 in ``ocg_fast``. The tiles before the second reset took at
most 13 cycles, and 14 in ``ocg_fast``.

On the RTL with the first-entry records (*Output coordinate generator
specification*, section First entry) the script passes in every
configuration. The worst tile takes 13 cycles in revision A, ``ocg_lp``,
``ocg_ram32`` and revision B and 14 in ``ocg_fast``, which is the worst case
of the specification's pipeline tables (a tile that ends with a flush). The
first tile above takes 13 and 14, the second 13 and 14, and the third, which
needs no flush, 12 and 13.

Four-state reset check
----------------------

Verilator starts every flop at a known value, so it can't show a control flop
that reset leaves unknown. ``tests/fourstate/run.sh`` therefore simulates the
RTL in Icarus Verilog (``iverilog -g2012``) with four-state values and no
initialization, so every flop and every SRAM word starts at X. The testbench
``tests/fourstate/ocg_fourstate_tb.sv`` runs three cycles from that state,
holds ``rst_n`` low for the minimum of 4 cycles and then sends a short mixed
sequence: tiles of 0 to 272 keys in three batches, a slot-base load, core-region,
offset-enable and z-range writes, read-back requests, a reset in mid traffic
and a second sequence. ``east_ready`` is high in two cycles of three.

From the third rising edge after ``rst_n`` falls, the check fails any cycle in
which ``west_ready`` or ``east_valid`` is X or Z, or in which ``east_valid``
is high and ``east_type`` or ``east_data`` is not fully known. The run also
fails when an end record or read-back packet is missing or the east port is
silent for 5,000 cycles, so a block that never moves can't pass. Run it from
the repository root::

    tests/fourstate/run.sh

It compiles into ``build/verif/fourstate``, prints its progress and ends with
``FOURSTATE PASS`` and exit code 0, or ``FOURSTATE FAIL`` and exit code 1. A
missing file, a compile error or a simulator crash is also a failure. An
optional argument names another RTL folder, which must hold the files of
``design.json`` and the kit-cell models in ``models/``.

Note that ``east_type`` is X while ``east_valid`` is low, until the first east
word after reset, because its flop has no reset. The interface gives no value
for ``east_type`` without ``east_valid``, so the check reads it only with
``east_valid`` high.

Mutation check
--------------

The sign-off mutation check inserts one fault at a time into the RTL and
counts a fault as caught when some run fails or hangs. Run it with::

    signoff run signoff/ocg.toml --only mutants --out build/verif/mut -j 4

``build/verif/mut/mutants/mutants.csv`` lists every drawn fault with its
verdict and the run that caught it. The bench at commit 62ed9d5 gave these
figures with ``signoff run signoff/ocg.toml --only bench,coverage,mutants``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Measure
     - Sign-off bar
     - Result
   * - Lines
     - 90%
     - 99.7% (605 of 607)
   * - Branches
     - 90%
     - 99.7% (287 of 288)
   * - Mutants, all
     - 85%
     - 29 of 30 caught
   * - Mutants, control
     - 70%
     - 20 of 20 caught, one more proved equivalent

The two lines and the branch left are the clear of ``c_bound`` on
``emit_bound`` in the reader (``rtl/ocg_reader.sv``, lines 527 and 528).

These parts of the bench target faults that the other runs can't see:

- ``test=scan`` catches faults in the scan-mode reset path, because every
  other run holds ``scan_mode`` low.
- ``test=slots`` catches faults that only matter for the second tile slot, for
  a tile setting that keeps following its register inside a tile, or for an
  end record that waits on the east port while the next slot-base load is
  already set up.
- The latency run fails any qualifying tile above the specification's limit
  of 14 cycles.
- ``test=overlap`` starts a tile in one slot in the same cycle as the readers
  take the tile in the other slot, with first useful words that change from
  tile to tile.

Some faults remain that no run can catch, and they are left as survivors
rather than hidden by a change to the design or to the draw. Two kinds have
been seen.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Why no run fails
   * - ``u_loader.load_slot`` stuck at 0 in ``load_slot == slot`` of the
       clear condition in the slot 0 copy of the ``useful`` and
       ``first_word`` update (``rtl/ocg_loader.sv``, line 311), so that a
       tile start in slot 1 also clears ``useful`` of slot 0
     - Equivalent, as argued below. The proof in the check gives up on the
       loader state within its time limit, so the fault stays a survivor.
   * - Lost or lowered bounds in a reader (``emit_bound``, ``load_bound``,
       ``c_free`` or the ``bound_key`` clamp bits)
     - Bounds only let the merge tree move on early, so records and their
       order are unchanged and only timing moves. Lowered bounds from the
       (0, 0) reader were measured to add one cycle to the latency of tiles
       whose first key gives that reader nothing, so the worst case reached
       14 cycles, which is still within the limit. The workload figure did
       not change. A stuck ``c_high == 0`` term in ``emit_bound`` is
       equivalent, because a candidate that holds a bound never holds a
       mask.

Loader survivor
~~~~~~~~~~~~~~~

The fault changes only the ``useful`` bit of slot 0. The ``first_word`` and
``last_word`` registers sit in the else branch of the same update, but a tile
start and a write grant never fall in one cycle, because a tile can only
start with ``wr_valid`` low. The bit therefore differs from the correct one
from the edge after a slot 1 tile start until the next slot 0 tile start,
which clears it in both designs. The fault changes no output, because no
reader samples the bit in that window:

1. A reader reads ``useful``, ``first_word`` and ``last_word`` of a slot only
   in its start cycle, when ``active`` is low, ``slot_ready`` of its current
   slot is high and ``done`` of that slot is low.
2. Call the slot 1 tile that starts N + 1, the slot 0 tile before it N and
   the slot 1 tile before that N - 1. Tile N + 1 can only start with ``busy``
   of slot 1 low, that is after tile N - 1 has been released. A release is
   made when the end entry passes the keep stage, and a merge node passes an
   end entry only when both of its inputs hold one. Every reader has
   therefore ended tile N - 1 and has slot 0 as its current slot. After a
   reset there is no tile N - 1, and every reader starts on slot 0.
3. Tile N + 1 also needs ``in_tile``, ``wr_valid`` and ``flush_pending`` low,
   so tile N has been handed over, at its last write or at its last beat
   when no write was left. ``slot_ready`` of slot 0 was therefore set on an
   earlier edge.
4. Every reader has therefore started tile N before the cycle in which tile
   N + 1 starts, or starts it in that cycle. The clear takes effect at the end
   of that cycle, and a reader that starts in it samples the bit on the same
   edge, before the clear.
5. From its start on, a reader is active on tile N and then holds ``done``
   of slot 0 high until tile N is released, and the release also drops
   ``slot_ready`` of slot 0. It rises again only at the hand-over of the next
   slot 0 tile, whose start has cleared the bit in the correct design too.

``test=overlap`` drives the tight case of step 4, a tile start on the edge at
which the readers take the other slot, 180 times. A build of a copy of the
RTL with the fault in all nine readers' bits, and a shadow of the correct bit,
passed all twelve runs, and no reader start sampled a bit that differed from
the shadow (*Throughput at four entries and the loader survivor*).

Revision B
----------

Revision B is verified with the same testbench, model and case generator as
revision A, patched. The frozen files stay as they are, and the build applies
the patches in ``eco/`` to a copy in ``build/revb/src`` and regenerates the
cases there. The revision B cases were written together with the patches, so
they are not independent of the change. Each expected word
still comes from the patched model, and the model follows *Output coordinate
generator interface*, where the revision B behaviour is marked.

==========================  ====================================================
Patch                       Content
==========================  ====================================================
``eco/bench.patch``         The testbench reads its cases from the folder given
                            by ``+cases`` (default ``tests/cases``). Always
                            applied first.
``eco/change1.patch``       Z-range clip in the RTL, the model, the ``clip``
                            run, the z range of one latency tile and three
                            unit tests.
``eco/change2.patch``       ``STATUS.wrap`` in the RTL, the model, sections of
                            the ``config`` and ``reset`` runs, the four-state
                            sequence and five unit tests.
==========================  ====================================================

``REVB_CONFIG`` selects the configuration: ``both`` (the default, in
``build/revb``) or ``flag``, change 2 alone, in ``build/revb_flag``. Change 2
applies to the frozen tree with or without change 1. The commands are::

    make revb-src            # patched copy and its cases in build/revb/src
    make revb-model-test     # unit tests of the patched model
    make revb-bench          # every run of designs/ocg_revb.json on Verilator
    make revb-fourstate      # four-state check on the patched RTL
    make revb-synth          # build/revb/synth/ocg.v at FIFO_DEPTH 8

With ``REVB_CONFIG=flag`` each of them works on ``build/revb_flag`` and
``designs/ocg_revb_flag.json``.

``designs/ocg_revb.json`` describes the configuration with both changes for
the sign-off command. It names the patched RTL, bench and model under
``build/revb/src``, so ``make revb-src`` must run first. It adds
``+test=clip`` and gives every run ``+cases=build/revb/src/tests/cases``. The
sign-off design check allows 12 runs, so ``make revb-bench`` runs
``+test=overlap`` beside them. ``designs/ocg_revb_flag.json`` names
``build/revb_flag/src`` and has no ``clip`` run, which needs change 1, so its
twelfth run is ``overlap``. The wrap sequences with the slot base near 2^20
are part of the ``config`` and ``reset`` runs in both.

Changed runs
~~~~~~~~~~~~

``+test=clip`` is new. It is run only on revision B.

- Clips at both ends of the z range, with the core region dropping the y and
  x halo around the clipped records, in both tile slots.
- Single-layer ranges and ranges at z 0 and z 255, in two batches.
- Field bounds inside and outside the range.
- A tile whose first records are clipped while a slot-base load is waiting,
  so that the load must reach the first sent record.
- Tiles whose records are all clipped (only the dz = -1 and +1 offsets
  enabled on a one-layer range), so that only the end record leaves, with the
  loaded base.
- Clipped records behind a held record with ``east_ready`` random.
- ``Z_RANGE`` written between tiles with records in flight. A hold of 200
  cycles on ``east_ready`` keeps the first tile's records in the tree while
  the write, a read-back of ``Z_RANGE`` and the next tile arrive, with one and
  with two tiles in flight. This is the revision B run of finding R2.
- ``Z_RANGE`` written inside a tile with the records of two tiles in flight,
  and mixed random tiles with clipping ranges.

Change 2 adds sections to two runs of revision A.

- ``+test=config``: right after the existing slot counter wrap, ``STATUS`` is
  read back with bit 1 set. The slot base is then set to 1048573 so that a
  one-key tile wraps, and ``STATUS`` is read twice (2, then 0). The counter is
  then left at 1048575 by a load of 1048548, followed by an empty tile (its
  end record does not wrap), a ``SLOT_BASE`` load of 3 (a load that lowers
  the counter from 1048575), a load of 524288 and then one of 524272, which
  takes bit 19 from 1 to 0 by a load. ``STATUS`` reads 0. A load of 1048575 taken by the next record wraps, and ``STATUS``
  reads 2 and then 0.
- ``+test=reset``: the slot counter wraps before the second reset and the flag
  is never read. The first ``STATUS`` read after that reset must return 0.

Change 1 moves the z range of one ``+test=latency`` tile (odd count left by
the z filter) from 20..30 to 19..30, so that its first output at z 19 is not
clipped and the tile is still measured. Random runs clip wherever they write
``Z_RANGE``.

``STATUS.wrap`` is set when the record that takes slot 1048575 passes the
slot assigner, while a read-back takes its value when it is accepted. The
patched case generator therefore inserts a wait for every expected east word
before any ``STATUS`` read that follows a wrap not yet drained. This changes
the stimulus of a run only where a wrap precedes a ``STATUS`` read. No run
issues a ``STATUS`` read in the same cycle as a wrap, so the rule that a set
wins over a clear in the same cycle is not simulated.

The four-state sequence of change 2 wraps the counter, reads ``STATUS`` twice,
and wraps it again just before the reset in mid traffic, with a ``STATUS``
read after that reset. These additions wait a fixed number of cycles instead
of calling ``wait_for_ends``, because the sequence's count of east words
samples ``east_ready`` one draw late and can miss an end record, which was
seen to hang the sequence after the wrap tile.

Results
~~~~~~~

Every figure below is from commit aca0d06 with both changes
(``make revb-src``, then the command in the last column).

=================================  ============================  ==============================
Check                              Result                        Command
=================================  ============================  ==============================
Unit tests of the patched model    24 passed                     ``make revb-model-test``
Bench runs (12)                    all pass                      ``make revb-bench``
Latency, worst qualifying tile     13 cycles (limit 14)          ``make revb-bench``
Throughput at ``FIFO_DEPTH`` 8     930 records per 1000 cycles   ``make revb-bench``
Throughput at ``FIFO_DEPTH`` 4     927 records per 1000 cycles   workload run on a copy of
                                                                 ``build/revb/src`` with the
                                                                 default depth changed
Line coverage                      99.7%                         sign-off, below
Branch coverage                    99.7%                         sign-off, below
Mutants, all modules               30 of 30 caught               sign-off, below
Mutants, control logic             20 of 20 caught, one more     sign-off, below
                                   replaced as equivalent
Four-state check on the RTL        pass                          ``make revb-fourstate``
Synthesis                          50,086 cells, 8,685 flops     ``make revb-synth``
=================================  ============================  ==============================

Release 1.1 ran these checks on both configurations in ``make signoff``
(*Release 1.1*). With both changes every figure above came out the same,
except the run at four FIFO entries on a copy, which it does not make. With
change 2 alone the patched model's 21 unit tests and all 12 bench runs
passed, with 13 cycles of latency and 930 records per 1000 cycles at
``FIFO_DEPTH`` 8, and the sign-off command gave 99.7% line and branch
coverage and 29 of 30 mutants caught (20 of 20 in control logic). The
survivor is revision A's ``u_loader.load_slot`` mutant, which only the
``clip`` run of change 1 catches.

The sign-off command was run on a scratch configuration in the build folder
that includes ``signoff/ocg.limits.toml`` and names
``designs/ocg_revb.json``::

    signoff run build/revb/so.toml --only design,bench,coverage,mutants --out build/revb/so -j 3

The make targets were each seen to fail once. ``make revb-src`` with
``REVB_CHANGES="change1 change2 change2"`` stops at the second change 2,
which does not apply. ``make revb-bench`` with ``REVB_CHANGES=change2`` fails
the ``clip`` run, which cannot read its case file. On revision A RTL the
``clip`` run fails at its first record and ``config`` at its first clipped
halo record. On RTL with change 1 alone, ``config`` fails at the first
``STATUS`` read after a wrap.

The sign-off command passed design (14 items), bench (16 items), coverage and
mutants. Of the 50 drawn mutants only one lies on a line that revision B
changed
(``u_slot_assigner.fire`` stuck at 1), so the revision B logic was also
tested with faults made by hand on the patched copy.

=================================================  ==========================================
Fault                                              First run that fails
=================================================  ==========================================
No clip (revision A RTL with revision B cases)     ``clip``, ``config``, ``random +seed=2``
``tile_first`` changing on every ``load_keep``     ``clip``, ``random +seed=2``
``k_in_z_range`` loaded every cycle, not on        ``clip``
``pop``
End entries clipped                                ``clip``, ``config`` (the end record is
                                                   lost)
``>`` for ``>=`` at the minimum, ``<`` for ``<=``  ``clip``
at the maximum
``z_range`` from ``z_written``                     ``clip``, ``config``
No wrap flag (revision A RTL)                      ``config``
``wrap_flag`` not reset                            ``reset``
Wrap taken as ``counter == 1048575``               ``config``
Wrap without ``!k_end``                            ``config``
Wrap from ``counter`` and ``counter_plus``         ``config``
=================================================  ==========================================

Two hand-made faults survive, and no run is expected to catch them.

- ``z_range`` taken from ``z_range_next`` instead of ``z_active`` is
  equivalent. The two differ only on the edge that applies a pending write,
  and on that edge the slot assigner's input FIFO holds no entry, because
  both slots have returned and the next tile has not started.
- ``k_free`` left on ``k_valid`` instead of ``keep`` only lets a clipped
  record hold the keep stage while ``record_ready`` is low. The records and
  their order are unchanged, and no run measures that cycle. The
  equivalence check of the ECO netlist against the patched RTL sees this
  term, because it compares next-state functions.

Netlists
~~~~~~~~

The wrap flag's spare flop in the ECO netlist has no reset pin, so its reset
comes through the gates of change 2, and only a netlist run shows it.
``tests/fourstate/run.sh`` reads RTL only, so ``make revb-fourstate-netlist``
runs the patched four-state testbench on a netlist (``REVB_NETLIST``, by
default ``build/revb/synth/ocg.v``) with cell models that Yosys writes from
the TT Liberty views, and the clock gate and SRAM models of ``tests/scan``.
It also reads the QN pin of every flop in ``REVB_RESET_FLOPS`` (by default
``u_config.wrap_flag_reg``) at the end of the first reset and fails when it is
unknown. For the ECO netlist, give the spare flop's instance name there.

=====================================  =========================================
Run                                    Result
=====================================  =========================================
Synthesized revision B netlist         Wrap flag known (QN 1) when reset ends.
                                       The testbench fails: 4,975 cycles with an
                                       unknown output, then the watchdog.
The same, with                         Fails as it must, because that flop has
``u_slot_assigner.k_in_z_range_reg``   no reset. The probe reports it unknown
also probed                            when reset ends.
Synthesized revision A netlist         Pass, 0 cycles with an unknown output
(``build/flow/synth/ocg.v`` of the     (``u_config.oversize_flag_reg`` probed)
main build), patched testbench
Trial ECO netlist of both changes on   Pass, 0 cycles with an unknown output.
revision A's routed database of        The wrap flag's spare flop
commit 1ba2835, before the revision B  (``spare_035_sdfhx1_13`` in that netlist)
stage was committed                    is known (QN 1) when reset ends.
A name that is not in the netlist      Fails before simulation with ``no
                                       instance``.
=====================================  =========================================

The failure on the synthesized revision B netlist does not come from either
change. The
unknown value starts in ``gen_copy[1].u_reader.c_end_reg``, a datapath flop
with no reset, and passes an OA211 of the reader's emit logic whose other
inputs are known, because the gate model cannot see that the valid term masks
it. It then reaches ``starve_held`` of four readers, the loader's
``starve_seen`` and ``west_ready``. The RTL masks the same value, and the
revision A netlist happens to map that logic without the pessimism. A
four-state netlist run is therefore not a dependable check of the whole block,
and only the probed flops are judged from it. This miss is open.

The sign-off gate-level simulation (``--only gatesim`` with ``files.synth``
set to ``build/revb/synth/ocg.v``) passed all 12 runs on the synthesized
netlist from its random starts. Its item for the final netlist could not run,
because the scratch configuration names no routed database. The equivalence
check and the runs on the ECO netlist belong to the revision B sign-off
configuration and were not run here. The four-state run must be repeated on
the committed ECO netlist, with its own name for the flag's spare flop.

Compact-outline derivative
--------------------------

``ocg_compact`` has revision A's RTL, netlist and testbench, so the sign-off
run of ``signoff/ocg_compact.toml`` runs the same twelve bench runs, coverage
and mutants on the RTL, and the gate-level runs and equivalence on the
derivative's own layout. The testbench and its case files are locked at
release 1.1's content and are not edited for the derivative.

``make signoff-compact`` runs the derivative's own checks in its work tree on
its final database: the four-state reset run and the throughput run (on the
same RTL as revision A), the plan check with the derivative's ranges, the
spare, Vt and scan-shift checks, and ``make compact-west-check``. The last
holds the placed database to a west input slack of at least 15 ps at SS with
ideal clocks, and the final database to the west port registers' lateness
target of 0 to +47.2 ps against the mean at both corners. It fails on
revision A's placed database (-0.2 ps). ``make compact-band`` reports the
routing usage of the band at global route and is read in the trials, not
held as a gate.

Low-power derivative
--------------------

``ocg_lp`` has an RTL revision of its own with the locked testbench and case
files, so the sign-off run of ``signoff/ocg_lp.toml`` runs the twelve bench
runs, coverage and mutants on the derivative's RTL, and the gate-level runs
and equivalence on its own layout. ``make lp-function``, which ``make ci``
runs, repeats the function part (bench, coverage, mutants) and the
four-state, throughput and configuration-hold runs on the derivative's RTL in
its work tree.

Each new clock gate has an assertion beside it that fails the simulation
when its group loads while the gate is closed, and the SRAM wrapper asserts
that the gate enable equals the chip enable. The assertions run in every
bench run and in the four-state run. A scratch copy of the RTL with a narrower
ring-entry enable stopped the bench at the ring assertion, so the assertions
are seen to fire.

One control mutant survives in the derivative's RTL: ``u_config.tile_hold``
held at 0 in the load of the configuration's tile copies. The gate that now
clocks those registers opens only outside a tile or at a tile's last beat,
so the mutant changes an output only when a stalled last key beat meets a
configuration change inside the tile, which no bench run makes. The bench is
locked, so the mutant still survives the sign-off mutation run.

The project's own test in ``tests/config_hold`` makes that case. Each try sends
a tile of 16 keys and right behind it a tile of key beats with a configuration
write before its last beat. The readers of the first tile start with empty leaf
FIFOs and take the SRAM port, which holds the loader's write register full. The
last beat of the second tile then waits two cycles at the head of the input
buffer while the written value differs from the tile copy, or for the offset
enables from the slot's shadow. The three rounds
write ``OFFSET_ENABLE`` (the center offset only), ``FIELD_MAX`` and
``FIELD_MIN``, and each leaves the last beat's keys useful to fewer readers
than the tile's own settings do. A round repeats the try with one to five
leading key beats, because only some lengths meet the stall, and sends the
same keys again as a third tile, where the write must be in force. The
testbench compares every east word with the reference model, whose case files
are written into ``build/verif/config_hold`` at run time. It finds the stall
through the loader's and the configuration's internal nets and fails a round
that never makes it.

Run the test with ``make config-hold``. ``make ci`` runs it on revision A's RTL
and, through ``make lp-function``, on the derivative's RTL in its work tree. On
a scratch copy of ``lp/rtl/ocg_config.sv`` with ``if (!tile_hold)`` replaced by
``if (1'b1)``, the test stopped at the first tile that met the stall::

    CONFIG HOLD FAIL: east word 278 is record b0 z19 y40 x40 slot 274 mask 0x000001a, expected record b0 z19 y40 x40 slot 274 mask 0x000001b at cycle 332 (278 east words checked)

Reader (-1, -1) had skipped the last word under the center-only enable, so key
(20, 41, 41) lost its offset (-1, -1, -1) from that record.

``make signoff-lp`` runs the derivative's own checks on its final database in
the work tree: the four-state and throughput runs, the plan check with the
derivative's ranges, the spare, Vt and scan-shift checks and ``make
lp-west-check``, which holds the same margins as ``make compact-west-check``.

Leaf FIFO fill
--------------

The bench compares east words, not the cycles in which they leave, so a fault
that narrows a leaf FIFO changes no run. The mutation run of the RTL with the
first-entry records left one such survivor in revision A: bit 1 of
``leaf_count`` inverted in reader 1's free-space compare, which stops that
reader at 5 of its 7 entries. The project's own test in ``tests/leaf_fill``
answers it. It builds the bench in Icarus with a probe as a second top, runs
``test=backpressure`` from the configuration's design file and watches every
reader's ``leaf_count``. It passes when the bench run passes, every reader was
built with the block's ``FIFO_DEPTH``, and every leaf FIFO held exactly
``FIFO_DEPTH`` entries at least once and never more or an unknown count.

``make leaf-fill``, which ``make ci`` runs, tests revision A, ``ocg_lp``,
``ocg_fast`` and ``ocg_ram32`` in about 5 s each. Every leaf FIFO of every
one of the twelve bench runs of revision A fills, and back-pressure fills all
nine by cycle 161. On a scratch copy of the RTL with that mutation in reader 1
alone, the bench passed and the test failed with ``LEAF FILL FAIL: reader 1
held at most 5 of 7 entries`` after this line::

    [leaf_fill] reader 1 (dz -1, dy 0): highest 5 of FIFO_DEPTH 7, never full

A copy with one reader built one entry shorter failed on the reader's
``FIFO_DEPTH``, and the test fails when a tool or file is missing, on a
compile error, a crash or its time-out of 300 s.

Second-key survivor
-------------------

Revision B's mutation draw left one survivor in the loader:
``u_loader.wr_flags[10]`` stuck at 0 in ``row_second && wr_flags[10]`` of
``gen_pair[3].mid_second`` (``rtl/ocg_loader.sv``, line 346). Reader 3
(dz 0, dy -1) then never takes the x offset 0 candidate of a word's second
key, so it can start at the wrong word or key. The locked bench runs don't
make that case, but the latency run does (section Latency measurement). On a
scratch copy of the RTL with the mutation in pair 3 alone,
``tests/latency/run.sh`` failed in configurations ``a`` and ``revb`` at tile
48 of the section after the second reset, one of the search tiles. There the
reader has only its x offset +1 enabled, and its first key leaves its entry to
the second key one step above it::

    BENCH FAIL latency: east word 6515 is record b2 z137 y445 x1511 slot 864 mask 0x0001000, expected record b2 z137 y444 x1513 slot 864 mask 0x0000800 at cycle 10051 (6515 east words checked)

That catch rests on one tile of a random search, so the tiles under sparse
offset enables start every reader at a second key on purpose. With the search
left out, the same copy failed in ``revb`` at the first of them for reader 3
and x offset 0, which is tile 316 in the full run. Its two keys lie in row
(223, 89) with x at 1225 and 1226, the field's x range is 1226 to 1227 and mask
bits 1 and 10 are enabled, so the reader's only record was lost::

    BENCH FAIL latency: east word 5969 is end record slot 350, expected record b3 z223 y88 x1226 slot 350 mask 0x0000400 at cycle 8654 (5969 east words checked)

Review findings
---------------

The table maps the findings of *Design review* that a testbench can cover to
the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Finding
     - Case
     - Run
   * - R1
     - Three back-to-back tiles with different core regions, and core changes
       with ``east_ready`` held low across two small tiles
     - ``test=config``, also ``test=backpressure`` and ``test=random``
   * - R2
     - ``Z_RANGE`` written inside a tile and between tiles with records in
       flight, and read back while pending
     - ``test=config``, and in revision B also ``test=clip``, where the
       z-range clip makes the range of each record visible (section
       Revision B)
   * - R3
     - A first record followed by dropped halo records, and held odd keys
     - ``test=latency``
   * - R4
     - Tiles at the field's z maximum and y edge, and a 3x3x1 kernel
     - ``test=latency``, with single offsets and all offsets disabled in
       ``test=limits``
   * - R5
     - An all-filtered tile between two normal tiles
     - ``test=limits``
   * - R11
     - One record a cycle through the tree links, and the returned free count
       under back-pressure (the link timing itself is a placed-timing check)
     - ``test=workload`` and ``test=backpressure``
   * - R12
     - Batch 0 key at z 40 with the field's z maximum at 40, then a batch 1
       key at z 3, all offsets enabled, so all nine outputs at z 4 must appear
     - ``test=latency``, with batch changes inside a tile in ``test=limits``
   * - R13
     - Bound tie at the field minimum: (0, 0, 0) must leave as one record with
       mask bits 4, 12 and 13
     - ``test=latency``
   * - R14
     - Field floor: 200 keys at z = 0 and 56 at z = 1, first record within 14
       cycles
     - ``test=latency``
