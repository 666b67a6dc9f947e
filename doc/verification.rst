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

The operation code is in [95:92] and its argument in [91:68]. Each expected
line holds the east word in [80:0] (type in [80]), a flag in [82] that marks
the first record of a qualifying tile, and the tile number in [95:84].

Running the testbench
---------------------

The testbench instantiates ``ocg`` as ``dut`` with its default parameters. It
drives ``core_clk`` at the period given by ``+period_ns`` (0.943 ns when the
plusarg is absent), holds ``scan_mode``, ``scan_en`` and ``scan_in`` low and
holds ``scan_clk`` low. It must be started from the repository root, because
the case files are read from ``tests/cases/``. A build and one run with
Verilator look like this::

    verilator --binary --timing -j 4 --top-module ocg_tb -Mdir build/bench/obj \
        tb/ocg_tb.sv rtl/*.sv rtl/models/*.sv -o ocg_tb
    build/bench/obj/ocg_tb +test=latency +period_ns=0.943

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

Runs
----

All runs together take about 1.5 s of simulation on Verilator, without the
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
- eight cars as open box shells of 4 by 9 voxels in y and x and 3 voxels high,
- five poles 14 voxels high.

Each surface voxel is left empty with a chance of 8% (seed 7), as a lidar
return is missed. A tile's core region is a box that spans every z and a range
of rows and columns. Its keys are every scene voxel inside the core box grown
by one voxel on each side, which is the halo. Core boxes are laid left to
right along rows that start 14 voxels apart. Each box starts at the next free
column, and its height (14 rows, or the nearest of 13, 15, 12, 16 and so on up
to 10 and 18) and width are chosen so that the tile holds exactly 256 keys. A
start column where no such box exists is skipped. The first 32 tiles form the
workload, sent back to back, each after two configuration writes that set its
core region.

The figure is N = 1000 x M / C, rounded down, where M is the sum of the
model's merged record counts (33,771 for the 32 tiles, dropped records
included) and C is the number of ``core_clk`` edges from the edge that accepts
the first key beat to the edge that takes the last end record. The target is
at least 850 at ``FIFO_DEPTH`` = 4.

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
second batch near the z maximum, the bound tie and a full two-batch tile. The
limit of 14 is checked by the sign-off goal, not by the run.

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
     - ``test=config``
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
