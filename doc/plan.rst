Output coordinate generator specification
=========================================

The output coordinate generator (``ocg``) is the front end of one sparse
convolution engine. It takes one sorted tile of voxel keys at a time, writes the
tile into nine SRAM copies, and reads it back through nine stream readers, one
for each (dz, dy) kernel offset pair. Each reader adds its three x offsets and
feeds a merge tree of eight nodes. Equal output keys meet in the tree and leave
it as one record with their kernel-offset masks ORed. The slot assigner then
drops records outside the tile's core region and gives every survivor the next
dense slot number.

The block is built in ASAP7 at 1.06 GHz (943 ps) with about 48,000 cells and
nine ``fakeram_256x64`` macros, as one flat level. Revision B is a metal-only
change of it. The ports, the key and record formats, the registers and the
behaviour that you can see from outside are given in *Output coordinate
generator interface* and are not repeated here.

Data flow
---------

Keys enter on the west edge, pass through the units below in order, and leave
as records on the east edge.

=====================  =========  ==============================================
Unit                   Instances  Function
=====================  =========  ==============================================
``ocg_west_if``        1          Input register with a two-entry skid buffer.
                                  Separates key beats from configuration
                                  packets.
``ocg_config``         1          Registers, per-slot shadow copies and the
                                  read-back queue.
``ocg_loader``         1          Z-range filter, two-key compaction, the write
                                  port of all nine copies, slot ownership and
                                  the useful-word records.
``ocg_sram``           9          Wrapper of ``fakeram_256x64``. Address is
                                  {slot, word[6:0]}, two keys a word.
``ocg_reader``         9          Reads its copy, adds dx = -1, 0, +1 with
                                  bounds checks, merges the three streams into
                                  its leaf FIFO.
``ocg_merge_node``     8          Compare and select of two sorted streams.
``ocg_slot_assigner``  1          Core-region drop (keep stage), then the slot
                                  number.
``ocg_east_if``        1          Places read-back packets between tiles.
                                  Output register with a two-entry skid buffer.
=====================  =========  ==============================================

The clock mux, the clock gates and the reset synchronizer are wrappers
(``ocg_clock_mux``, ``ocg_clock_gate``, ``ocg_sync``) around kit cells. The
leaf FIFO depth is the parameter ``FIFO_DEPTH`` (2 to 8, planned 4). It is
chosen at the first synthesis as the depth that brings the cell count nearest
48,000 while the throughput target holds.

Entries inside the block carry a kind as well as a key. A real entry stands for
an output key. A bound entry has a zero mask and only tells the next node how
far its stream has advanced. An end entry closes the tile on its stream.

=============  =====  =========================================================
Entry          Bits   Contents
=============  =====  =========================================================
Leaf entry     36     Key (32), the reader's three mask bits, end flag
Node entry     60     Key (32), 27-bit mask, end flag
SRAM word      64     Two keys, the lower key in [31:0]
=============  =====  =========================================================

A bound entry is recognized by its zero mask with the end flag clear, so it
needs no bit of its own.

Merge tree
----------

Nine leaves need eight two-input nodes. Level 1 has four nodes, and each merges
the two readers that share a macro channel. Level 2 has two nodes and level 3
has one. The root (level 4) merges level 3 with reader 9, the (dz, dy) = (0, 0)
copy, whose macro faces the root.

Each node decides compare, select and pop in one cycle from the two heads of
its input FIFOs. A node waits while either input FIFO is empty, because it
cannot order its output without both heads. The rules for equal keys are in the
next section.

Between levels, the link protocol is as follows:

- The two-entry FIFO sits at the consuming node, so its decision and its pop
  are local.
- Data and a valid bit travel one way, from the producer's select straight into
  that FIFO. The producer has no output register.
- The consumer returns its free count from a register. The producer may send in
  a cycle when that count is at least one.

No combinational path therefore crosses a level in both directions, and each
long link (65 to 90 um to level 3 and the root) lies only in the producer's
compare-to-FIFO path. In steady flow the FIFO holds one entry, is written and
read in the same cycle, and so carries one entry a cycle. A level-1 node and
the root read the readers' leaf FIFOs directly.

Stream readers
--------------

Each reader owns one (dz, dy) pair. It reads its copy of the slot in word order,
unpacks the two keys, forms the three candidates key + (dz, dy, dx) field by
field, and drops each candidate whose offset is disabled or whose z, y or x
lies outside the field bounds. It merges the three sorted candidate streams,
combines equal keys, and writes leaf entries into its FIFO. Because offsets are
added per field and out-of-bound sums are dropped, no carry crosses a field and
each candidate stream stays sorted.

Useful words
~~~~~~~~~~~~

While a tile is loaded, the loader records, for each slot and each of the nine
readers, three items:

- the first word that holds a key with an enabled, in-bound candidate for that
  reader,
- the last such word,
- whether any such word exists.

The checks use the tile's own offset enables and field bounds from its shadow.
This takes 9 x (7 + 7 + 1) = 135 bits per slot.

A reader reads from its first useful word to its last useful word and then
writes its end entry. A reader with no useful word writes only its end entry.
This covers a reader with all three offsets disabled, a tile at a field edge,
and keys of a later batch after keys at the field's z maximum. An empty slot
(no word written) has no useful word for any reader.

Bound entries
~~~~~~~~~~~~~

A word between the first and the last useful word can still give a reader no
in-bound candidate. For such a word the reader writes one bound entry. Its key
must be at or below the next candidate that the reader can write for this tile,
so that no later entry of the stream sorts below it. Bound entries let the
nodes above advance while a reader reads words that give it nothing.

Node decisions
~~~~~~~~~~~~~~

A node compares the keys of its two heads, and treats an end entry as greater
than every key.

================================  ==============================  =============
Heads                             Output                          Pops
================================  ==============================  =============
Keys differ                       The smaller entry, unchanged    Its side
Equal keys, both real             One real entry, masks ORed      Both
Equal keys, both bounds           One bound entry                 Both
Equal keys, one real, one bound   The bound entry                 Bound side
Both end entries                  One end entry                   Both
================================  ==============================  =============

Note the fourth row. When a bound ties with a real entry, the node
passes only the bound and keeps the real entry at its head. A real entry of the
same key can still follow on the bound's side, and it must combine with the
kept entry into one record.

An end entry leaves a node only when both inputs show one, so tiles never mix
in the tree. The slot assigner discards bound entries without a slot and turns
the end entry into the tile's end record.

Loader and slot ownership
-------------------------

The loader drops keys outside the z range, packs the remaining keys two to a
word, and writes each word into all nine copies in the same cycle. A held odd
key is flushed as a word of its own at the end of the tile. The write bus (64
data, 8 address, write and chip enable, 74 nets) runs along the center band to
all nine macros.

Each copy has one port. A write wins it, except in a cycle when some reader's
leaf FIFO is empty while its stream has not ended. That cycle goes to the reads
and the loader stalls, which can lower ``west_ready``. This bounds both the
tile latency and the throughput.

Each copy holds two tile slots, used in turn. The ownership rules are:

============  ================================================================
Rule          Content
============  ================================================================
R5, handover  A slot passes from the loader to the readers when its tile's last
              beat is accepted and any held key is flushed. Its word count may
              be zero.
R1, return    A slot and its shadow return to the loader only when the tile's
              end entry has left the slot assigner. Records of the tile are
              judged by the shadow until then.
R2, z range   A ``Z_RANGE`` write is held pending. Before the next tile's first
              key beat, the loader waits until every earlier tile has left the
              slot assigner, then applies it.
============  ================================================================

The shadow of a slot holds the offset enables, field bounds, core region and
any pending slot-base load. They are copied when the tile's first key beat is
accepted. The z range is not shadowed. Rule R2 keeps it constant over every
tile in flight, which both the input filter and the output clip of revision B
need.

Pipeline and latency
--------------------

Latency is counted as in *Output coordinate generator interface*, section
Latency and throughput. The path of the first record is:

======  ======================================================================
Edge    Stage
======  ======================================================================
1       Loader compaction register holds the last word
2       SRAM write, and the flush word when the filter left a key held
3       SRAM write of the flush word, slot passes to the readers
4       First useful word's address sampled by the SRAM
5       Reader word register
6, 7    Offsets and bounds, then local merge into the leaf FIFO (write-through
        when empty)
8 - 11  Tree levels 1 to 4
12      Slot assigner keep stage
13      Slot number and east output register
======  ======================================================================

That is 13 edges in the worst case and 12 without a flush, against the
specification's limit of 14 in both revisions. If you add a register stage
anywhere on this path, enter it in this table first. Because every reader
starts at its first useful word, edge 4 holds for tiles at the field edges too.
No record is held back to mark the end of a tile, so dropped records behind the
first one do not delay it.

Throughput
----------

The root passes at most one entry a cycle, which bounds the block at one
merged record a cycle. The specification's target is 0.85 merged records a
cycle (dropped ones included) on the sustained workload at ``FIFO_DEPTH`` = 4.
Cycles are lost in three places:

- at tile boundaries, where the end entries drain level by level,
- at write cycles, which take the SRAM port from the readers,
- at leaf FIFOs that run dry while an SRAM read is on its way (four edges from
  address to the leaf FIFO).

Inside its useful range a word gives a reader between one entry (a bound) and
six, while the root takes one entry a cycle from all nine readers together. Most
cycles therefore leave the port free, and the writes mostly fall into them.
The hand estimate is about 0.9 records a cycle. The testbench's sustained
workload (``test=workload``) measures it.

Floorplan
---------

Outline
~~~~~~~

The outline is about 2:1, long axis west to east, sized at 52% utilization
(cells and macros over the core area) from the first synthesis:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + 9 \times 702.24\ \mu\mathrm{m}^2}{0.52},
   \qquad H = \sqrt{A_\mathrm{core} / 2}, \qquad W = 2H

Each macro is 16.72 by 42 um (702.24 um2), so the nine take 6,320 um2. The
height is rounded up to whole rows (0.27 um) and the width to whole sites
(0.054 um).

=====================  ==========  ==========  ==========
Cells (um2)            4,500       5,150       5,500
=====================  ==========  ==========  ==========
Core area (um2)        20,808      22,058      22,731
Core (um)              204 x 102   210 x 105   213 x 107
=====================  ==========  ==========  ==========

The planning core is 210 by 105 um. The outline is fixed at RTL freeze.

Macros and channels
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   north: core_clk scan_clk rst_n scan_mode scan_en scan_in[7:0]
   +--------+----+------+----+----+------+----+----+------+----------+
   |        | N1 | ch A | N2 | N3 | ch B | N4 | R9 | ch E |          |
   |        | MY | r  r | R0 | MY | r  r | R0 | MY |  r   | root     |
   | west   +----+------+----+----+------+----+----+------+ slot     |
   | input  |  band: write bus, level-2 nodes, level 3    | assigner |
   | config +----+------+----+----+------+----+           | east if  |
   | loader | S1 | ch C | S2 | S3 | ch D | S4 |           |          |
   |        | MY | r  r | R0 | MY | r  r | R0 |           |          |
   +--------+----+------+----+----+------+----+-----------+----------+
   south: scan_out[7:0]

The macros sit flush with the north and south core edges, 42 um each, so no
short rows lose their taps. That leaves a center band of 105 - 2 x 42 = 21 um.
The macro pins are on M4 on one vertical edge, on the west side in R0. MY turns
them east. The pairs face each other across channels A to D, so each pair's two
readers and their level-1 node share one channel. N2 and N3, and N4 and R9,
stand back to back. R9 faces east into channel E toward the root. Only R0 and
MY (or their vertical flips) are allowed, so that the pins stay on vertical
edges.

Channels A to D are sized from the reader area so that no channel is denser
than the block's average. Two readers and one level-1 node hold about 730
flops, or about 460 um2 of cells at synthesis. The average cell density outside
the macros is 5,150 / (22,050 - 6,320) = 33%, so a channel of height 42 um
can take 42 x 0.327 = 13.7 um2 of cells per um of width. With the level-1 node
(about 80 um2) moved into the band at the channel mouth, the readers need
(460 - 80) / 13.7 = 28 um. Channels A to D therefore start at 30 um. Channel E
holds one reader and starts at 20 um. Routing growth raises the channels and
the average alike, so it does not change the width. Recompute the widths from
the synthesized reader area.

======================  =============  ===========================
Region                  Width (um)     Contents
======================  =============  ===========================
West column             about 23       West interface, config,
                                       loader
Macros, north row       5 x 16.72      N1 to N4, R9
Channels A, B (C, D)    30 each        Readers, level-1 nodes
Channel E               20             Reader 9
East column             about 23       Root, slot assigner, east
                                       interface
======================  =============  ===========================

The north row spans 83.6 + 2 x 30 + 20 = 163.6 um, which leaves 46.4 um for
the west and east columns. Each column may range from 15 to 25 um, so channels
A and B can grow to about 38 um before the outline must change. The south row
ends at S4. The area below R9 and channel E joins the band and holds level 3.
Above the macros only M5 to M7 are free for signals, so routing from west to
east over them uses M6 alone. The write bus therefore stays in the band.

Placement is steered by the macro placement, the pin placement and soft
blockages at the channel mouths. Add fences only where a placement shows a
need.

Pins
~~~~

=====  ======  ==========  ====================================================
Edge   Pins    Layer       Placement
=====  ======  ==========  ====================================================
West   70      M4          ``west_data`` (64), ``west_keep`` (2), ``west_last``,
                           ``west_type``, ``west_valid``, ``west_ready``.
                           Pitch 0.240 um, centered on the band (16.6 um span).
East   83      M4          ``east_data`` (80), ``east_type``, ``east_valid``,
                           ``east_ready``. Pitch 0.240 um, centered on the band
                           (19.7 um span).
North  13      M5          Clocks, reset and test controls at the middle of the
                           edge, over channel B. Each ``scan_in`` bit over the
                           slice of its chain.
South  8       M5          Each ``scan_out`` bit under the slice of its chain.
=====  ======  ==========  ====================================================

The pitch of 0.240 um is five M4 tracks, so both pin rows fit within the
21 um band. Data pins are in bit order from south
to north, with the control and handshake pins north of the data. North and
south pins must lie over a channel or a column, never over a macro.

Spare cells
~~~~~~~~~~~

Spare groups total 2 to 3% of the cell area (plan 2.5%), and every standard
cell must lie within 20 um of a group. The count follows from the area:

.. math::

   N_\mathrm{groups} = \frac{0.025 \times A_\mathrm{cells}}{A_\mathrm{group}}

A group contains:

=============  =====  ===========  ============================================
Cell           Count  Area (um2)   Use
=============  =====  ===========  ============================================
NAND2xp5       2      0.117
NOR2xp33       2      0.117
AOI21xp5       2      0.146
AOI22xp5       1      0.087
AOI222xp33     1      0.146
INVx1          3      0.131        One of them with the AO22 forms a 2:1 mux
BUFx2          1      0.073
AO22x1         1      0.131        Mux, or a hold mux for a spare flop
SDFHx1         1      0.365        On a scan chain and a clock leaf
TIELOx1        1      0.044        Ties the inputs
Group                 1.36
=============  =====  ===========  ============================================

The groups stand on a staggered grid, 20 um apart along the rows and about
9 um between group rows (33 placement rows), with alternate group rows offset
by 10 um. Over the 15,730 um2 outside the macros that gives about 85 groups,
or 116 um2. A cell is then at most about 10 um from a group, so a group that
must move away from a macro or a blockage still leaves every cell within
reach. The 85 groups come to 2.6% of 4,500 um2 of cells and 2.1% of 5,500 um2.
The plan of 2.5% at 5,150 um2 needs 95 groups, so set the count from the
synthesized cell area with the formula above and close the group rows up to
about 8 um where more are needed. Spare sites are reserved in the channels
and the band before placement, because the tree region is the most crowded.

The groups within 20 um of the slot assigner also carry MAJx2 cells for
revision B. Two of them hold eight MAJx2 each (2.1 um2 in all), so that each
8-bit comparator chain lies within one group. Spare inputs are tied through
routed M2 wires to the tie cells, never on M1, so that rewiring leaves the
base layers untouched.

Clocks and reset
----------------

``ocg_clock_mux`` selects ``scan_clk`` when ``scan_mode`` is high. Every flop
and every SRAM is on the one tree behind the mux, so there is no clock domain
crossing. Clock gates (the ICG family, with the test enable on ``scan_en``)
sit on each of the nine readers, each of the four tree levels and the loader,
14 in all. Their enables are forced high while the synchronized reset is
active, because the control flops behind them clear synchronously.

The port registers of ``ocg_west_if`` and ``ocg_east_if`` stay on ungated
leaves, because the sign-off check holds registers on port paths to within
5% of the period or 30 ps of the mean clock arrival. The plan holds them to
30 ps, the tighter of the two. The SRAM clock pins are taken off the macro tree after clock
tree synthesis and moved onto the register tree, balanced to their readers'
word registers. The clock pin slew must stay within 60 ps at the typical
corner.

``rst_n`` passes through the two-flop synchronizer ``ocg_sync`` and then clears
the control flops synchronously. ASAP7 has no scan flop with an asynchronous
reset. Datapath flops and SRAM contents are not reset. In ``scan_mode`` the
synchronizer is bypassed. The minimum reset length is 4 ``core_clk`` cycles,
and what reset does at the ports is given in *Output coordinate generator
interface*, section Reset. The clock must run during reset.

Modes
-----

=======  ==============  ==============  ==========  ========================
Mode     ``scan_mode``   ``scan_en``     Clock       Ports
=======  ==============  ==============  ==========  ========================
func     0               0               core_clk,   West and east budgets
                                         943 ps      below
shift    1               1               scan_clk,   Every port within 30%
                                         10 ns       of the period
=======  ==============  ==============  ==========  ========================

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. The clocks are
physically exclusive at the mux. Capture with ``scan_en`` low in scan mode is
not a sign-off mode.

Power grid and IR drop
----------------------

Signals route on M2 to M7. M1 carries only cell wiring and the followpin rails,
so that the base layers of revision A hold for revision B.

=========  ==========  ===================================================
Layer      Direction   Use
=========  ==========  ===================================================
M1, M2     horizontal  Followpin rails on every row
M5         vertical    Straps over the logic, and straps over each macro
                       that join its M4 rails
M6         horizontal  Straps
M7         vertical    Via stacks from M6 to M8 only
M8         horizontal  Straps that carry the bump current
M9         vertical    Straps under the bumps, fed at each pad
=========  ==========  ===================================================

The specification allows a static drop of 3% per rail, with 4 mW for each
macro. The logic is expected at 15 to 25 mW and the macros at 36 mW, so the
block draws 51 to 61 mW over 0.022 mm2, about 2.5 W/mm2. Each macro draws
4 mW over 702 um2 (5.7 W/mm2). The north row holds five macros (20 mW) and
about 10 mW of reader logic over 164 by 42 um, about 4.4 W/mm2, well above the
block's average.

The drop is analysed from flip-chip bumps on a 50 um pitch for each rail, with
VSS staggered from VDD by 25 um in both directions. Each bump is modelled as
feed points on the M9 straps under its pad, not by feeding every strap. Run the
static drop at floorplan with the nine macros placed at 4 mW each, and set the
strap pitch over the macro rows from that run before placement.

Threshold voltage
-----------------

Flops and clock cells are LVT. Logic starts on RVT. SLVT is used only by
timing repair, up to the specification's limit of 32% of cells, and the plan
allows for 25%.

Scan
----

The block has full scan with ``SDFHx1``. The cell has only a QN output, so
each chain inverts at every flop. Eight chains are stitched by location after
global placement. The block is cut into eight slices side by side from west
to east, each running from the north edge to the south edge, and each slice
holds one chain. The cuts are set so that the chains are balanced to within
one flop.
``scan_in`` enters on the north edge and ``scan_out`` leaves on the south edge.
The first stage of the reset synchronizer must never end a chain. The macros
are not scanned. Every spare flop is on a chain and on a clock leaf.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, with 5% OCV
derates early and late on cells and nets at every corner. Setup is closed at
SS (0.63 V, 100 C) and hold at FF.

======================  ==========  ===========  ==========================
Path                    Delay       Budget       Derivation
                        outside     inside
======================  ==========  ===========  ==========================
West inputs to flops    380 ps      535 ps       943 - 380 - 28
``west_ready`` out      380 ps      535 ps       943 - 380 - 28
East outputs            470 ps      445 ps       943 - 470 - 28
``east_ready`` in       470 ps      445 ps       943 - 470 - 28
======================  ==========  ===========  ==========================

The SRAM view has only a typical corner, so sign-off derates it by 10%. Its
read (clock to ``rd_out``) is 218 ps in the view and about 240 ps derated. The
reader word register sits beside its macro in the channel, so that path keeps
most of the period. Figures that rest on this model are estimates.

The node loop (compare, select, pop and FIFO write across the link) and the
slot assigner's keep stage are the tight paths. Both are checked by placed
timing at SS. The keep stage and the slot-counter increment must keep at least
60 ps of setup slack at SS in revision A, because revision B adds one AND to
each.

The block is one flat level, so its timing is already flat and no
cross-hierarchy timing check is needed.

Revision B
----------

Revision B changes only metal. It is built by ``make`` from revision A's routed
database. Its RTL change is a patch in ``eco/`` that the build applies to a
copy, so revision A still rebuilds unchanged. No cell is added or moved, each
change uses at most 30 spare gates, and a layout XOR of every layer through M1
against revision A must show zero differences.

Change 1, z-range clip
~~~~~~~~~~~~~~~~~~~~~~

The slot assigner also drops records whose z lies outside ``Z_RANGE``, so
that clipped records take no slot. The comparison runs one cycle ahead of the
keep stage, on the record as it leaves the root, as two 8-bit majority (carry)
chains of MAJx2. The in-range bit is held in a spare flop with an AO22 hold
mux, because the keep register holds under back-pressure, and is ANDed into
keep and into the slot increment.

=====================================  =====  =================================
Function                               Gates  Cells
=====================================  =====  =================================
z >= minimum, z <= maximum             16     MAJx2
Both carries                           2      NAND2, INV
In-range register and hold mux         3      SDFHx1, AO22, INV
AND into keep and into increment       4      NAND2 and INV, twice
Total                                  25
=====================================  =====  =================================

The inverted operands are taken from the QN nets of the z-range and root
output registers. An eight-stage AOI222 chain spread over groups takes 580 to
910 ps at SS, which is why the chains use MAJx2 in single groups. The
z-range registers are placed near the read-back mux at the east end, so their
nets already pass the slot assigner. The change is timed as a trial ECO on
revision A's placed database before RTL freeze, and the keep-stage reserve is
set from that run.

Change 2, wrap flag
~~~~~~~~~~~~~~~~~~~

``STATUS`` bit 1 becomes a sticky flag that is set when an increment of the
slot counter, not a slot-base load, takes its bit 19 from 1 to 0. It is
cleared like ``STATUS.oversize``, by the read-back that returns it set, and
by reset. Two spare flops hold the previous bit 19 and the flag. A few gates
set and clear it, and one OR enters it into the read-back data, about 12 gates
in all.

Sign-off
--------

There is one level, ``ocg``. ``signoff/ocg.toml`` configures revision A and
``signoff/ocg_revb.toml`` revision B. Both include the locked
``signoff/ocg.limits.toml`` and so share its limits. The revision B file adds
a ``[frozen]`` table that holds placement, base layers, pins, pin order,
outline and clock tree to revision A's routed database, and its equivalence
check runs against the patched RTL. Scan ports are declared as inserted after
global placement.

The sign-off command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing in both modes at every corner, port
budgets and port-register skew, electrical limits, layout, power grid, static
IR drop, DRC and LVS. It also holds the testbench's latency and throughput
figures to the specification's goals. The other targets below are measured by
the project's own scripts.

==========================  ====================================  =============
Target                      Limit                                 Measured by
==========================  ====================================  =============
Utilization                 52% at the start                      Floorplan
                                                                  check
Clock skew and insertion    Port registers within 30 ps of the    Clock tree
delay                       mean, SRAM clock pins balanced to     check
                            their readers, insertion reported
Vt mix                      SLVT at most 32% of cells             Vt mix check
Spare coverage              2 to 3% of cell area, every cell      Spare-cell
                            within 20 um, contents as above       check
Latency                     At most 14 cycles                     ``test=latency``
Throughput                  At least 850 merged records per       ``test=workload``
                            1000 cycles
Base-layer XOR              Zero differences through M1           XOR run
Scan shift                  A pattern passes through every chain  Scan shift
                                                                  simulation
Reset                       No control output unknown after       Four-state
                            reset                                 simulation
==========================  ====================================  =============

A target that is not met yet is listed in ``signoff/pending`` with its figure.
