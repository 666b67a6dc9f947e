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

The block is built in ASAP7 at 1.06 GHz (943 ps) with about 49,000 cells and
nine ``fakeram_256x64`` macros, as one flat level. Revision B is a metal-only
change of it. The ports, the key and record formats, the registers and the
behaviour that you can see from outside are given in *Output coordinate
generator interface* and are not repeated here.

Each measured figure below names the run that made it. ``make place`` at
commit f468345 runs the floorplan and placement flow on the RTL of commit
5c00f18, which is unchanged at f468345.

Data flow
---------

Keys enter on the west edge, pass through the units below in order, and leave
as records on the east edge.

=====================  =========  ==============================================
Unit                   Instances  Function
=====================  =========  ==============================================
``ocg_west_if``        1          Two-entry input buffer with a registered
                                  ready. Marks which keys of the head beat lie
                                  in the z range (the z-range filter).
``ocg_config``         1          Registers, the loader's copy of the tile
                                  settings, per-slot shadows and the read-back
                                  queue of four entries.
``ocg_loader``         1          Two-key compaction, the write port of all
                                  nine copies, slot ownership and the
                                  useful-word and start-key records.
``ocg_sram``           9          Wrapper of ``fakeram_256x64``. Address is
                                  {slot, word[6:0]}, two keys a word.
``ocg_reader``         9          Reads its copy, forms the dx = -1, 0, +1
                                  entries with bounds checks, and writes them
                                  into its leaf FIFO.
``ocg_merge_node``     8          Compare and select of two sorted streams.
``ocg_slot_assigner``  1          Input FIFO from the root, core-region drop
                                  into the keep register, then the slot number.
``ocg_east_if``        1          Places read-back packets between tiles.
                                  Output register with one skid register.
=====================  =========  ==============================================

The clock mux, the clock gates and the reset synchronizer are wrappers
(``ocg_clock_mux``, ``ocg_clock_gate``, ``ocg_sync``) around kit cells. The
package ``ocg_keys`` holds the field-bound and row-neighbour checks that the
loader and the readers share.

The leaf FIFO depth is the parameter ``FIFO_DEPTH`` (2 to 8), and it is set to
7. It is the depth that brings the cell count nearest the 48,000-cell
estimate: depth 7 synthesizes to 48,494 cells and depth 8 to 50,073 (*Cell
count by leaf FIFO depth*, section After the first-entry change). The depth
hardly moves the throughput, as section Throughput shows.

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

Readers are numbered 0 to 8 as 3(dz + 1) + (dy + 1), so reader 4 is the
(0, 0) pair. Nine leaves need eight two-input nodes. Level 1 has four nodes,
and each merges the two readers that share a macro channel (readers 0 and 1,
2 and 3, 5 and 6, 7 and 8). Level 2 has two nodes, which merge channel A with
C and B with D, and level 3 has one. The root (level 4) merges level 3 with
reader 4, whose macro faces the root.

Each node decides compare, select and pop in one cycle from the two heads of
its inputs. The key compare is built from 4-bit compares merged in a balanced
tree. A node waits while either input is empty, because it cannot order its
output without both heads. The rules for equal keys are in the next section.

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
read in the same cycle, and so carries one entry a cycle.

A level-1 node has no FIFO of its own. It reads the heads of its two readers'
leaf FIFOs and pops them directly, so it holds no flops. The root reads
reader 4's leaf FIFO the same way and holds a FIFO only for level 3. The
root's consumer FIFO is the input FIFO of the slot assigner.

Stream readers
--------------

Each reader owns one (dz, dy) pair. It reads its copy of the slot in word order
into a buffer of three words and checks each key's z + dz, y + dy and x - 1, x,
x + 1 against the field bounds of the tile. The bounds one step outside the
field are formed when the reader starts the tile, so the checks compare the
key's own fields and no adder sits in front of a comparator.

Each output key leaves the reader once. The output at x = v is written with the
tile's key at x = v if there is one, else with the key at v - 1, else with the
key at v + 1, so its three mask bits need only the previous and the next key of
the same row. Whether the next key lies one or two x steps ahead in the same
row is found as the word arrives from the SRAM and held beside it. The entries
of one key leave in x order, one a cycle, so the leaf stream stays sorted.
Because offsets are added per field and out-of-bound sums are dropped, no carry
crosses a field.

The leaf FIFO is a head register followed by a ring of ``FIFO_DEPTH`` - 1
entries. A pop reloads only the head and moves a pointer, so the tree's pop
drives 36 flops and not the whole queue.

Useful words
~~~~~~~~~~~~

While a tile is loaded, the loader records, for each slot and each of the nine
readers, these items:

- the first word that holds a key with an enabled, in-bound candidate for that
  reader,
- the last such word,
- whether any such word exists,
- the key at which the reader starts, with the row-neighbour flags of that key
  (section First entry).

The loader checks each key as its beat arrives, with its copy of the tile
settings in ``ocg_config``. That copy follows the live registers outside a
tile, holds from the tile's first key beat to its last, and keeps each field's
bounds one step outside already formed. A key's nine flags (z, y and x, each
shifted by -1, 0 and +1, inside the field) travel with it into the write
register, and at the write each reader combines them with its offset enables
from the slot's shadow. The records take 9 x (7 + 7 + 1 + 5) = 180 bits per
slot.

First entry
~~~~~~~~~~~

A useful key does not always give its reader an entry. The other key of its
word can give nothing, and a key whose only in-bound candidate is written by a
row neighbour gives nothing either. Each reader therefore starts at the first
key that gives it an entry, which is one of three:

- the first key of the first useful word,
- the second key of that word,
- the first key of the next word, when both keys of the first useful word leave
  their entries to it.

The loader decides at the write of the first useful word, and when the word's
first key gives nothing, at the next write, which shows the next row neighbour.
It hands each reader these items with the slot:

=====================  ======================================================
Item                   Content
=====================  ======================================================
``start_half``         The reader starts at the second key of its first word.
``start_previous``     The previous key lies one or two x steps below the
                       start key in the same row.
``start_next``         The next key lies one or two x steps above the second
                       key of the first word, for a start at that key.
=====================  ======================================================

The reader loads these flags where it would otherwise have them from the keys
that it skips, so the start key forms exactly the entries that it would form
after them. When the reader moves on to the next word, that word becomes its
first word, and also its last word if no later word is useful. The skipped keys give only
bound entries, which have nothing to let pass ahead of a reader's first entry.

A reader reads from its first word to its last word and then writes its end
entry. A reader with no useful word writes only its end entry.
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

The bound is built from the word's last key. Its z is shifted by dz and its y
by dy, and its x and batch are kept. When the shift would take z below 0, the
bound is the lowest key of the batch, and above 255 its highest key. When it
would take y below 0 or above 2047, y and x become all zeros or all ones and
the shifted z is kept.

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

The z-range filter sits in the west input register. At every edge it checks
the keys of the head beat against the z range in force after that edge, so a
range applied while a beat waits there is still seen. The loader takes only the
marked keys, packs them two to a word, and writes each word into all nine
copies in the same cycle. A held odd key is flushed as a word of its own at the
end of the tile. The write bus (64 data, 8 address, write and chip enable, 74
nets) runs along the center band to all nine macros.

Each copy has one port. A write wins it, except after a cycle in which some
reader's leaf FIFO was empty while its stream had not ended. Each reader
registers that starve state from its own next state, and the loader registers
the OR of the nine again before it gates the write grant, so the grant starts
at local flops. A stall therefore starts and ends one cycle after the readers'
state. The stall can lower ``west_ready``, and it bounds both the tile latency
and the throughput.

Each copy holds two tile slots, used in turn. The ownership rules are:

============  ================================================================
Rule          Content
============  ================================================================
R5, handover  A slot passes from the loader to the readers when its tile's last
              beat is accepted and any held key is flushed. Its word count may
              be zero.
R1, return    A slot and its shadow return to the loader when the tile's end
              entry enters the slot assigner's keep register. The core compare
              has then judged every record of the tile, and the keep register
              holds the slot-base load that the end record needs.
R2, z range   A ``Z_RANGE`` write is held pending. Before the next tile's first
              key beat, the loader waits until both slots have returned and no
              write is left, then applies it.
============  ================================================================

The shadow of a slot holds the offset enables, field bounds, core region and
any pending slot-base load. It follows the live registers while the slot is
free and holds from the tile's first key beat, when the loader marks the slot
busy, until the slot returns. The z range is not shadowed. Rule R2 keeps it
constant over every tile in flight, which both the input filter and the output
clip of revision B need.

Pipeline and latency
--------------------

Latency is counted as in *Output coordinate generator interface*, section
Latency and throughput. The path of the first record is:

======  ======================================================================
Edge    Stage
======  ======================================================================
1       Loader write register holds the last word
2       SRAM write, and the flush word when the filter left a key held
3       SRAM write of the flush word, slot passes to the readers
4       Address of the reader's first word sampled by the SRAM
5       Reader word buffer
6       Start key's offsets, bounds and row neighbours into the candidate
        register
7       Leaf FIFO head register
8 - 11  Tree levels 1 to 4, each into the FIFO of the next, the root into the
        slot assigner's input FIFO
12      Slot assigner keep register
13      Slot number and east output register
======  ======================================================================

That is 13 edges in the worst case and 12 without a flush, against the
specification's limit of 14 in both revisions. If you add a register stage
anywhere on this path, enter it in this table first. Edges 4 and 6 hold for
every tile, those at the field edges included, because each reader reads first
the word of its start key and loads that key first (section First entry), so
its first entry is in its leaf FIFO at edge 7. ``make latency`` measures 13
over 425 tiles in revision A, revision B with both changes, ``ocg_lp`` and
``ocg_ram32``. No record is held back to mark the end of a tile, so dropped
records behind the first one do not delay it.

Throughput
----------

The root passes at most one entry a cycle, which bounds the block at one
merged record a cycle. The specification's target is 0.85 merged records a
cycle (dropped ones included) on the sustained workload at ``FIFO_DEPTH`` = 4.
Cycles are lost in three places:

- at tile boundaries, where the end entries drain level by level,
- at write cycles, which take the SRAM port from the readers,
- at leaf FIFOs that run dry while an SRAM read is on its way.

Inside its useful range a word gives a reader between one entry (a bound) and
six, while the root takes one entry a cycle from all nine readers together. Most
cycles therefore leave the port free, and the writes mostly fall into them.

=============  =======================  ==========================================
Depth          Records per 1000 cycles  Run
=============  =======================  ==========================================
8              930                      ``make throughput`` at depth 8, commit
                                        b1bbc12
7              929                      ``test=workload`` of the bench, and
                                        ``make throughput`` at depth 7
4              927                      ``make throughput``, the same commit
2              924                      As for depth 4
=============  =======================  ==========================================

The first-entry records of commit b1bbc12 left every figure as it was at
commit 5c00f18 (930, 927 and 924 at depths 8, 4 and 2). The
registered starve flag costs a little, because a stall takes effect one cycle
late. Before the timing changes of commit 5c00f18, which added it, the workload
figure was 942.

Floorplan
---------

Outline
~~~~~~~

The outline is about 2:1, long axis west to east, sized at 52% utilization
(cells and macros over the core area) from the synthesized netlist:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + 9 \times 702.24\ \mu\mathrm{m}^2}{0.52},
   \qquad H = \sqrt{A_\mathrm{core} / 2}, \qquad W = A_\mathrm{core} / H

Each macro is 16.72 by 42 um (702.24 um2), so the nine take 6,320.2 um2. The
height is rounded to 2.16 um, where rows (0.27 um) and M4 tracks (0.048 um)
coincide, and the width to 0.432 um. The die adds a margin of 2.16 um on each
side. The figures of ``make place`` at commit f468345 are:

==============================  ==========================
Item                            Value
==============================  ==========================
Netlist                         49,411 cells, 6,488.6 um2
Core                            223.776 x 110.160 um
Die                             228.096 x 114.480 um
Utilization at the outline      52.0%
Utilization after placement     56% (13,708 um2)
==============================  ==========================

The settings hold that core since the RTL freeze (``core_fixed_width`` and
``core_fixed_height``). On the RTL of commit b1bbc12 at depth 7 ``make
floorplan`` reads 48,494 cells of 6,394.6 um2, which fill the core at 51.6%.

Placement adds the scan flops, the spare groups and the repair buffers, which
is why the placed figure is higher.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 5c00f18, and the outline with it. From then on an
RTL change needs a reason from a report, a review finding or a failing test,
and revision B changes only metal. One change has been made since: commit
b1bbc12 lets each reader start at the first key that gives it an entry
(section First entry), because a tile's first record could miss the latency
limit (*First entry at once*). Each level's floorplan settings hold its core
fixed, so the outline stays as frozen:

==============================  ==========================
Item                            Value
==============================  ==========================
Die                             228.096 x 114.480 um, 26,112.4 um2
Core                            223.776 x 110.160 um, 24,651.2 um2
Core margin                     2.16 um on each side
==============================  ==========================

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

Slots N1 to N4 hold copies 0 to 3, R9 holds copy 4, and S1 to S4 hold copies
5 to 8. The macros sit flush with the north and south core edges, 42 um each,
so no short rows lose their taps. That leaves a center band of
110.16 - 2 x 42 = 26.16 um. The macro pins are on M4 on one vertical edge, on
the west side in R0. MY turns them east. The pairs face each other across
channels A to D, so each pair's two readers share one channel. N2 and N3, and
N4 and R9, stand back to back. R9 faces east into channel E toward the root.
Only R0 and MY (or their vertical flips) are allowed, so that the pins stay on
vertical edges.

Channels are sized from the reader area so that no channel is denser than the
block's average after routing growth:

.. math::

   w = \frac{(1 + g)\, A_\mathrm{channel}}{h\, d}, \qquad
   d = \frac{A_\mathrm{cells}}{A_\mathrm{core} - 9 \times 702.24\ \mu\mathrm{m}^2}

Here g = 0.15 is the growth, h = 42 um is the macro height and d is the
standard-cell density outside the macros. A_channel is two readers and one
level-1 node for channels A to D, and one reader for channel E. Each width is
held between 20 and 40 um and snapped to 0.432 um. The columns take what is
left of the core width. When a column would come out below 15 um, the channel
widths are scaled by one common factor so that the columns come to 15.432 um,
one grid step inside their range.

The reader area is measured on the netlist, from each unit's share of the
cells with hierarchical names. In ``make place`` at commit f468345 a reader
takes 513.6 um2, a level-1 node none (it holds no flops, so its gates count
with the unnamed cells), and d is 35.4%. The formula asks for about 80 um for
channels A to D and 40 um for E. Channels A to D are held at the 40 um
ceiling, and all five widths are then scaled by 0.910 to keep the columns in
range.

======================  =============  ===========================
Region                  Width (um)     Contents
======================  =============  ===========================
West column             15.120         West interface, config,
                                       loader
Macros, north row       5 x 16.72      N1 to N4, R9
Channels A, B (C, D)    36.720 each    Readers, level-1 nodes
Channel E               36.288         Reader 4
East column             15.328         Root, slot assigner, east
                                       interface
======================  =============  ===========================

The columns are at the bottom of their range, so any wider channel now needs a
larger outline. Placement spreads reader cells into the band, and the plan
check finds every channel within the block average plus growth (*First
placement*, section Run 3). The south row ends at S4. The area below R9 and
channel E joins the band and holds level 3. Above the macros only M5 to M7 are
free for signals, so routing from west to east over them uses M6 alone. The
write bus therefore stays in the band.

Placement is steered by the macro placement, the pin placement and a placement
density of 0.45, which makes the placer spread logic into the columns before
it fills a channel. Add fences only where a placement shows a need.

Pins
~~~~

=====  ======  ==========  ====================================================
Edge   Pins    Layer       Placement
=====  ======  ==========  ====================================================
West   70      M4          ``west_data`` (64), ``west_keep`` (2), ``west_last``,
                           ``west_type``, ``west_valid``, ``west_ready``.
                           Pitch 0.192 um, centered on the band (13.2 um span).
East   83      M4          ``east_data`` (80), ``east_type``, ``east_valid``,
                           ``east_ready``. Pitch 0.192 um, centered on the band
                           (15.7 um span).
North  13      M5          Clocks, reset and test controls from x = 111.756 um,
                           8 M5 tracks apart, over channel B. Each
                           ``scan_in[k]`` over the start of chain k.
South  8       M5          Each ``scan_out[k]`` over the end of chain k, at the
                           offset of ``scan_in[k]``.
=====  ======  ==========  ====================================================

Every signal pin is placed from the pin order file
``flow/floorplan/pin_order.csv``. It has one row per pin with these columns:

=============  ==================================================================
Column         Content
=============  ==================================================================
``edge``       ``west``, ``east``, ``north`` or ``south``
``order``      Position along the edge from 0, south to north on the west and
               east edges and west to east on the north and south edges
``pin``        Port name, with the bit index for a bus
``layer``      Routing layer of the pin
``offset_um``  Pin centre in um from the die origin along the edge (y on the
               west and east edges, x on the north and south edges)
=============  ==================================================================

The file is design data, and you edit it by hand. Revision B holds it frozen
together with the pin script. The script places each pin exactly at its offset
and stops before placing when a port is missing from the file, an entry names
no port, an offset is not on a track of its layer, the orders do not follow the
offsets, or two pins share a track.

The side pitch of 0.192 um is four M4 tracks. Five tracks would span 19.7 um
for the east bus, which left ``east_valid`` on the macro row of an earlier
outline (*First placement*, section Run 1). Data pins are in bit order from
south to north, with the control and handshake pins north of the data.

North and south pins must lie over a column or a channel, never over a macro.
Chain k is stitched through strip k, the k-th of eight strips of equal flop
count from west to east. Its ``scan_in[k]`` and ``scan_out[k]`` are placed at
the middle of the widest part of strip k that is clear of macros on the north
edge. The chain starts on the flop nearest ``scan_in[k]`` and ends on the flop
nearest ``scan_out[k]`` that is neither the first stage of the reset
synchronizer nor a flop that drives a port. No scan port net then has to cross
a macro. The strips are cut by count after global placement, so their edges
move with each placement. Every scan pin was placed at least 6 um inside its
strip of ``make place`` at commit cda2a6b.

The scan pins and chain ends of ``make place`` and ``make plan-check`` at
commit a5362f1 are:

=====  ===========  ===============  ===========================  =====  =====
Chain  Offset (um)  Strip x (um)     Pins over                    Start  End
=====  ===========  ===============  ===========================  =====  =====
0      9.708        2.9 to 38.6      West column                  6.9    5.5
1      48.204       38.5 to 57.9     Channels A and C             3.3    3.0
2      64.284       57.8 to 108.2    Channels A and C             2.9    3.6
3      117.996      108.2 to 127.7   Channels B and D             3.1    2.9
4      134.316      127.6 to 167.0   Channels B and D             3.8    3.4
5      182.220      167.0 to 190.2   Channel E, open south edge   3.3    4.4
6      199.308      190.2 to 208.4   Channel E, open south edge   3.5    3.7
7      216.780      208.5 to 225.2   East column                  5.9    7.1
=====  ===========  ===============  ===========================  =====  =====

Start and End give the distance in um from ``scan_in[k]`` to the first flop
and from the last flop to ``scan_out[k]``.

The plan check fails when a north or south pin overlaps the x span of a macro
on its edge. For each chain it also fails when a scan pin lies outside the x
range of the chain's own flops, when the first or last flop is more than
15 um from its pin (Manhattan distance, centre to centre), or when the box
between the pin and that flop overlaps a macro. On the placement of commit
cda2a6b, with the earlier pins, the check fails on ``scan_out[2]``, ``[3]``
and ``[5]`` under S2, S3 and S4 and on 12 of the 16 chain ends.

Note that the rule covers the port nets only. Inside a chain the band order
still steps across a macro wherever a strip reaches past one, because each
band of four rows runs the full width of the strip. At commit a5362f1 chains
0, 2 and 4 have 68, 74 and 41 flop-to-flop hops whose bounding box overlaps a
macro, the longest 46.3 um, against 70, 78 and 39 before. The plan check does
not test these hops.

Spare cells
~~~~~~~~~~~

Spare groups total 2 to 3% of the cell area (target 2.5%), and every standard
cell must lie within 20 um of a whole group, that is of every member of one
group. The count follows from the area:

.. math::

   N_\mathrm{groups} = \frac{0.025 \times A_\mathrm{cells}}{A_\mathrm{group}}

A_cells is the standard-cell area after the scan swap, without the tap cells.
A group contains:

==============  =====  ===========  ============================================
Cell            Count  Area (um2)   Use
==============  =====  ===========  ============================================
NAND2x1         2      0.175
NOR2x1          2      0.175
AOI21x1         2      0.233
AOI22x1         1      0.146
AOI222xp33      1      0.146
INVx1           3      0.131        One of them with the AO22 forms a 2:1 mux
BUFx2           1      0.073
AO22x1          1      0.131        Mux, or a hold mux for a spare flop
SDFHx1 (LVT)    1      0.365        On a scan chain and a clock leaf
TIELOx1         1      0.044        Ties the inputs
Group                  1.618
MAJx2           2      0.262        Only in the groups near the slot assigner
==============  =====  ===========  ============================================

The flow keeps the xp sizes out of use, so the gates are x1. AOI222 exists only
as xp33 in the kit. The groups stand on a square grid whose pitch is adjusted
until the grid points clear of the macro keep-outs number nearest the formula.
The groups are placed before global placement, and their combinational cells
are marked do not touch. The spare flops stay free, because a do-not-touch flop
stops the clock tree builder.

Every group is one block of 65 sites (3.51 um) over two adjacent rows, which
holds its 129 sites of cells with the MAJx2 pair. The tie cell sits in the
middle of the lower row, so the farthest member centre is 32 sites across and
one row up from the tie cell centre, 1.75 um away. Every member centre of a
group must lie within 3 um of its tie cell centre, and the spare check fails a
database that breaks this bound. A block is placed whole on the free sites
nearest its grid point. It never straddles a tap cell or the end of a row
segment at an SRAM keep-out, because a group cut by a keep-out would be spread
over at least the keep-out width.

Every group within 20 um of a slot-assigner cell holds two MAJx2 for revision
B, and the other groups hold none. Change 1 (section Change 1, z-range clip)
builds two 8-bit carry chains beside the slot assigner and needs 16 MAJx2
there, which eight of these groups supply (*Revision B change 1 gate list*,
section Spare groups). Stocking every nearby group lets the change take its
MAJx2 from the groups nearest the gates they drive. The slot assigner is placed
by global placement, so the MAJx2 pair is placed in every block before it and
removed after it from the groups farther than 20 um. Their 18 sites are then
free for detailed placement. Spare inputs are tied through routed M2 wires to
the tie cells, never on M1, so that rewiring leaves the base layers untouched.

===================================  ============================================
Figure                               ``make place`` at commit 0823630
===================================  ============================================
Cell area after the scan swap        7,121.6 um2
Groups from the formula              110
Groups placed                        115 on a 12.0 um grid
Spare area before the MAJx2          186.1 um2, 2.61% of the cell area
Farthest member from its tie cell    1.75 um
Farthest row site from a group       14.1 um
Groups with MAJx2                    30, two MAJx2 each
===================================  ============================================

Clocks and reset
----------------

``ocg_clock_mux`` selects ``scan_clk`` when ``scan_mode`` is high. Every flop
and every SRAM is on the one tree behind the mux, so there is no clock domain
crossing. There are 13 clock gates (``ICGx1``, LVT, with the test enable on
``scan_en``):

==========================  =====  ===========================================
Gate                        Count  Clocks
==========================  =====  ===========================================
Reader                      9      One reader each
Loader                      1      ``ocg_loader``
Level 2                     1      Both level-2 nodes
Level 3                     1      ``u_level3``
Root                        1      ``u_root``
==========================  =====  ===========================================

Level-1 nodes hold no flops, so they have no gate. Every enable is forced high
while the synchronized reset is active, because the control flops behind it
clear synchronously.

The port registers of ``ocg_west_if`` and ``ocg_east_if`` stay on ungated
leaves, because the sign-off check holds registers on port paths to within
5% of the period or 30 ps of the mean clock arrival, whichever is larger. At
943 ps that is 47.2 ps, and the clock report of the tree and final stages
applies the same bar. The SRAM clock pins are taken off the macro
tree after clock tree synthesis and moved onto the register tree, balanced to
their readers' word buffers. The clock pin slew must stay within 60 ps at the
typical corner. An SRAM clock pin loads a leaf about as much as fifty flops, and
two of them on one leaf took a spare flop on that leaf to 92.9 ps at TT after
routing. Each SRAM clock pin is therefore driven by a ``BUFx12`` of its own,
placed beside the pin and fed from the nearest ungated leaf.

Hold is repaired in both modes. ``rst_n`` has no hold check in mode func,
because only the synchronizer samples it, but in mode shift it is a static
test input timed to ``scan_clk``, so the clock tree stage repairs hold again
with the shift constraints.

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

=========  ==========  ==========  =========================================
Layer      Direction   Pitch (um)  Use
=========  ==========  ==========  =========================================
M1, M2     horizontal  row         Followpin rails on every row
M5         vertical    5.4         Straps over the logic, and straps over
                                   each macro that join its M4 rails
M6         horizontal  5.4         Straps
M7         vertical    10.8        Straps
M8         horizontal  4.0         Straps 1.6 um wide that spread the bump
                                   current
M9         vertical    4.0         Straps 1.6 um wide under the bumps
=========  ==========  ==========  =========================================

The specification allows a static drop of 3% per rail, with 4 mW for each
macro. The sign-off drop check adds that 4 mW to each macro's own power on
the workload, which its Liberty view puts at about 3.0 mW, so every figure
here takes 7 mW a macro. That is more than the specification asks, and the
grid is sized for it. The first full sign-off run measured 26.3 mW of logic
and 63.0 mW in the macros, 89.3 mW over 0.026 mm2 (3.4 W/mm2). Each macro
draws 7 mW over 702 um2 (10 W/mm2), so the macro rows are the densest.

The drop is analysed from flip-chip bumps on a 50 um pitch for each rail. The
two rails are staggered by 25 um in both directions, in the phase that gives
VDD ten bumps and VSS twelve on this outline. Each bump is modelled by feed
points on every M9 strap of its rail under its 16 um pad, five points of
1.6 um a strap, spread over the pad's height. ``flow/floorplan/ir.tcl`` runs
the drop at floorplan with the sheet and cut resistances that the sign-off
check reads, which give M8 and M9 M7's 0.401 ohm per square. It writes the
same feed points to ``signoff/ocg.bumps.toml`` for the sign-off run.

M8 and M9 carry no signal, so they are drawn dense. At the earlier pitch of
16.2 and 12.0 um, a pad covered one strap of its rail, and most of the drop
was the spreading of each bump's current along that strap. With the same
bumps, the floorplan estimate fell from 3.25% to 1.23% on VDD when both
layers went to a 4.0 um pitch. A tighter M7 pitch and M5 at 2.7 um over the
macros took it to 0.85%, which the limit does not need, so those layers keep
the pitch that leaves the most signal tracks.

========  =========  =========  ===============================================
Rail      Bumps      Drop       Run
========  =========  =========  ===============================================
VDD       10         1.23%      ``make floorplan`` at commit bb3533b, floorplan IR
VSS       12         1.11%      The same run
========  =========  =========  ===============================================

The estimate spreads the logic power evenly over the tap cells, while the
sign-off check uses each instance's power on the workload. The sign-off run
at commit 1ba2835 read 1.18% on VDD and 1.10% on VSS (*Second full sign-off
run*), close to the estimate.

Threshold voltage
-----------------

Flops, spare flops and clock gates are LVT. Logic starts on RVT. Repair during
placement sizes and buffers on RVT and LVT only, so ``make place`` at commit
f468345 has no SLVT cell. SLVT is left to timing repair after the clock tree,
up to the specification's limit of 32% of cells, and this document allows for
25%.

Scan
----

The block has full scan with ``SDFHx1``. The cell has only a QN output, so
each chain inverts at every flop. After global placement every flop, the spare
flops included, is sorted from west to east and cut into eight strips of equal
count. Each strip becomes one chain, ordered from north to south in bands of
four rows with the direction alternating from band to band. Each chain
starts on the flop nearest its ``scan_in`` pin on the north edge and ends on
the flop nearest its ``scan_out`` pin on the south edge, both pins at the same
x offset over the strip (see Pins). The chains hold 1,074 to 1,075 flops
(8,491 design flops and 102 spare flops). The first stage of the reset
synchronizer must never end a chain. The macros are not scanned. Inside a
strip that reaches past a macro, the band order still steps across it, so
some scan nets between neighbouring flops cross a macro (up to 46 um).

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
reader word buffer sits beside its macro in the channel, so that path keeps
most of the period. Figures that rest on this model are estimates.

The node loop (compare, select, pop and FIFO write across the link) and the
slot assigner's keep stage are the tight paths. The keep stage and the
slot-counter increment must keep at least 60 ps of setup slack at SS in
revision A, because revision B adds logic to each.

=====================================  ==========  ================================
Placed timing at SS, ideal clocks      Slack (ps)  Run
=====================================  ==========  ================================
Setup, whole design                    +0.2        ``make place`` at commit bb3533b
Hold, whole design                     +21.2       The same run
Keep stage                             +115.2      *Trial ECO of revision B change
                                                   1*, before the change
Slot counter                           +132.4      The same run
=====================================  ==========  ================================

The flow holds the keep stage 60 ps inside the period (``flow/settings/reserve.tcl``),
which the sign-off constraints do not carry. The whole-design figure above
includes that bound. Hold is repaired after the clock tree, in both modes.
The block is one flat level, so its timing is already flat and no
cross-hierarchy timing check is needed.

Timing closure after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last few picoseconds are closed by a scripted timing ECO on the routed
database (``make eco``). It extracts the routed wires and repairs each mode in
a session of its own: setup at SS and hold at both corners in mode func, then
hold in mode shift. Only buffers and sizes change, and no spare cell or clock
net is touched. Unchanged cells stay locked while the new ones are legalized,
the changed nets are routed again, and each mode is then timed at each corner
alone, as the sign-off check does. ``make final`` reads its database.

``make final`` fills the rows, checks the supplies and antennas, writes the
views and extracts the filled layout. It then times each mode at each corner
in a session of its own with the ECO stage's check (``flow/eco/check.tcl``
with ``STAGE=final``). The port delays count from the register nearest the
mean clock arrival, and the constraints pick that register from the
parasitics loaded when they are read. You must therefore read the constraints
after the SPEF, or the reference arrival can move by 20 ps or more. An earlier
final stage read them before its extraction and showed -2.7 ps on
``west_data[55]`` where sign-off showed +7.0 ps (*Final stage on the
signed-off ECO database*).

The stage writes ``build/flow/final/summary.csv``, one row in the columns of
``runs/table.csv`` with the worst setup, TNS and hold of the four sessions
and the cell area. The run name is the commit unless you set ``RUN``. The
overflow and DRC columns stay empty, because the final stage neither routes
nor checks DRC. ``make pictures`` draws the README picture and the placement
density and congestion maps of ``runs/images`` from the final database, and
you commit them with the record of the run they show.

Revision B
----------

Revision B changes only metal. It is built by ``make revb`` from revision A's
final database. Each RTL change is a patch in
``eco/`` that the build applies to a copy, so revision A still rebuilds
unchanged. No cell is added or moved, each change uses at most 30 spare gates,
and a layout XOR of every layer through M1 against revision A must show zero
differences.

The next stepping ships either change 2 alone or both changes, since change 1
waits on its approval. Each configuration is built from revision A's final
database into a build folder of its own and has its own sign-off
configuration with the same limits, ``[frozen]`` table and goals.

=============  ========  ====================  ===============================
Configuration  Changes   Build folder          Sign-off configuration
=============  ========  ====================  ===============================
both           1 and 2   ``build/revb``        ``signoff/ocg_revb.toml``
flag           2         ``build/revb_flag``   ``signoff/ocg_revb_flag.toml``
=============  ========  ====================  ===============================

``REVB_CONFIG`` selects the configuration of every revision B target
(``both`` by default), for example ``make revb REVB_CONFIG=flag``.

The touched nets are routed again by ``eco/route.py``. A metal change should
move no via that its new connections do not need, so the route lands each
rerouted pin where revision A's VIA12 stood. A pin that keeps its net gets
that site as its only access point. A pin that changes net, such as a spare
input that leaves its tie net, gets its old site first and the other sites of
the pin after it, because its old site can stand 54 nm from a via that stays
on the tie net, closer than two nets may be on M2. The router also rips up
and reroutes untouched nets beside its new wires, so every cell within 2 um of
the global route guides of the nets to route has its revision A via sites as
the only access points of its pins too. Only a pin that had no VIA12 in
revision A takes a new site (*Revision B VIA12 landings*). The router's via-in-pin rule holds only
a via's centre inside the pin, so new sites are M2 track crossings where the
whole pad lies on the pin. Revision A's pads that the reroute takes away are
drawn again on the net that now owns the pin.

Revision A's spare pins are M1 only and carry no M2 stub, so a spare gate
cannot be wired without a new VIA12 on its pins. The sign-off ``frozen``
check counts such a via as an M1 change, although its pad lies inside an
unchanged M1 pin and the layout XOR through M1 finds no difference.
``make revb-landings`` sorts every VIA12 that differs from revision A by kind
(new on a spare pin, on a pin that changed net, other) and fails on any other
kind.

Frozen base
~~~~~~~~~~~

The base of revision B is revision A as built by release 1.7, from a clean
clone at commit c46e824 by ``make signoff THREADS=4 ROUTE_THREADS=8``, which
gave ``SIGNOFF PASS ocg: 29 passed`` (*Release 1.7*). It is the first base on
the RTL with the first-entry records. No later commit changes an input of
revision A's stages, so ``make`` rebuilds the same database. Its GDS has
SHA-256
``04b0cfe58e1f847842229a36df595d6148af66ea3cbc258d7926a8728130d05e``. The
stream's header holds the time at which it was written, so a rebuild gives
the same layers under another SHA-256, and you compare two builds by a layout
XOR.

Change 1, z-range clip
~~~~~~~~~~~~~~~~~~~~~~

The slot assigner also drops records whose z lies outside ``Z_RANGE``, so
that clipped records take no slot. ``ocg_config`` gives the applied range
(``z_active``) to the slot assigner on a new output, ``z_range``. The
existing ``z_range_next`` is not used, because it already carries a pending
write on the edge that applies it.

The comparison runs one cycle ahead of the keep stage, on the record at the
head of the slot assigner's input FIFO (``head_key[29:22]`` against
``z_range[7:0]`` and ``z_range[15:8]``), and is loaded into
``k_in_z_range`` on every ``pop``, together with the keep register. The keep
register still loads a clipped record, so ``keep = k_valid && k_in_z_range``
takes the place of ``k_valid`` at the east port valid, at the keep stage's
free term and at the slot increment (``fire``). A clipped record in the keep
register is overwritten by the next record without a stall, exactly as a
record dropped by the core region. End entries always pass, because their key
is zero and would fail a nonzero minimum.

The tile's first-record flag (``tile_first``) changes only on
``load_keep && in_z_range``. Without that condition a clipped first record
would use up the flag, and a pending ``SLOT_BASE`` load would be lost for the
tile's first sent record.

The clip needs no range of its own for each tile. Rule R2 keeps ``z_active``
constant until the end entry of every earlier tile has entered the keep
register, so every record is judged against the range that filtered its
tile's keys. No register stage is added to the path of the first record, so
the latency table above holds, with clipped records counted as dropped.

The gate list is *Revision B change 1 gate list*.

=====================================  =====  =================================
Function                               Gates  Cells
=====================================  =====  =================================
Carry in of one                        1      INV
z >= minimum, z > maximum              16     MAJx2
In range, end entries passed           3      INV, NAND2, NAND2
In-range register and hold mux         3      NOR2, AO22, SDFHx1
Keep and its inverse                   2      NOR2, INV
Tile's first-record flag               2      NOR2, AO22
Total                                  27
=====================================  =====  =================================

The inverted range bits are taken from the QN nets of the z-range registers.

On revision A's routed database of commit 1ba2835, ``eco/change1.py`` takes
27 spare gates from 9 groups and moves no cell. With the routed ECO wires the
keep stage has 97.4 ps at SS before the change and 59.3 ps with both
changes, with no timing exception (*Routed trial of revision B*). On the
frozen base of release 1.7 it has 134.3 ps before the change, 25.2 ps
with both changes and 134.4 ps with change 2 alone (*Release 1.7*). The
z-range registers stand beside the slot assigner, so the 16 operand wires are
short. An earlier placement left them beside the input filter, and the keep
stage then missed by 64.4 ps (finding R15 of *Design review*).

Change 2, wrap flag
~~~~~~~~~~~~~~~~~~~

``STATUS`` bit 1 becomes a sticky flag, ``wrap_flag`` in ``ocg_config``
beside ``oversize_flag``. It is set when the slot assigner takes the counter
from 1048575 to 0 on an increment, and cleared exactly like
``oversize_flag``: any accepted read of ``STATUS`` clears it, and a set in the
same cycle wins. Its reset value is 0, applied synchronously like every other
register of ``ocg_config``. Bit 1 of the ``STATUS`` read value becomes
``wrap_flag``.

The slot assigner detects the wrap from nets that it already has:

.. code-block:: text

   slot_wrap = fire & !k_end & slot[19] & !slot_plus[19]

``slot_plus`` is always ``slot`` + 1, whether the slot comes from the counter
or from a slot-base load, so the term is true exactly for a record that takes
slot 1048575. No flop keeps the previous bit 19. A ``SLOT_BASE`` load that
lowers the counter gives the new slot and its successor together and is not a
wrap. A record that takes slot 1048575 just after a load of 1048575 is an
increment and does wrap. ``slot_wrap`` is a new output of
``ocg_slot_assigner``, wired through ``ocg.sv`` to a new input of
``ocg_config``. The RTL is written in this form, from the nets that the gates
will use, so that the equivalence check, which compares next-state functions
register by register, needs no invariant.

The flag is set one cycle or more after the tile's last beat is accepted,
while a read-back takes its value when the request is accepted. *Output
coordinate generator interface*, section Read-back, gives the resulting rule
for the sender.

In the gates, one spare flop beside the slot counter holds the flag, and no
flop keeps the previous bit 19. Two gates detect the wrap from ``fire``,
``k_end``, ``slot[19]`` and ``slot_plus[19]``, three set, keep and reset the
flag, and gates beside the read-back mux decode ``ADDRESS_STATUS`` and enter
the flag into bit 1. On the base of the first-entry RTL, whose netlist makes
``slot_plus[19]`` and the read-back bit only in inverted form, that takes 12
gates, where the base of commit 1ba2835 took 10 (*Revision B change 2 gate
list*). With
both changes routed on the database of commit 1ba2835, the flag register had
125.7 ps of setup slack at SS. On the frozen base it has 7.9 ps with both
changes and 9.6 ps with change 2 alone, which is also the worst setup slack
of any path through the touched nets (*Release 1.1*).

Sign-off
--------

There is one level, ``ocg``. ``signoff/ocg.toml`` configures revision A and
includes the locked ``signoff/ocg.limits.toml`` and the bump layout
``signoff/ocg.bumps.toml``. Revision B is configured by
``signoff/ocg_revb.toml`` with both changes and by
``signoff/ocg_revb_flag.toml`` with change 2 alone. Each includes the same
limits and bump files, so every revision shares its limits, and each reads
its patched RTL and testbench through its own design description
(``designs/ocg_revb.json``, ``designs/ocg_revb_flag.json``). Its equivalence
check compares the layout with the synthesized netlist of its patched RTL, in
which the new registers carry the names of the spare flops that hold them
(``synth/ocg_spares.v`` in the configuration's build folder, written by
``eco/spare_names.py``). An
idle spare flop holds 0 like every other spare, so the check cannot pair it
by its behaviour. The ``[frozen]`` table starts at revision A's final
database, holds ports, pins, pin order, outline, placement, clock tree and
base layers, and compares the kit's layers V0 and M1 wire by wire. Goals hold
the cells added, removed, moved and resized at 0. Scan ports are declared as
inserted after global placement.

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
Clock skew and insertion    Port registers within 47.2 ps of the  Clock tree
delay                       mean, SRAM clock pins balanced to     check
                            their readers, insertion reported
Vt mix                      SLVT at most 32% of cells             Vt mix check
Spare coverage              2 to 3% of cell area, every cell      Spare-cell
                            within 20 um, every member within     check
                            3 um of its tie cell, contents as
                            above
Latency                     At most 14 cycles                     ``test=latency``
Throughput                  At least 850 merged records per       ``test=workload``
                            1000 cycles at ``FIFO_DEPTH`` 4       and ``make
                                                                  throughput``
Base-layer XOR              Zero differences on every layer of    ``make
                            the kit's map through M1              revb-xor``
VIA12 landings              Every VIA12 that differs from         ``make
                            revision A is new on a spare pin or   revb-landings``
                            on a pin that changed net
Spare gates per change      At most 30, no cell added, removed,   ``make
                            moved or resized                      revb-gates``
Revision B scan shift       A pattern passes through all eight    ``make
                            chains of revision B's netlist        revb-scan``
Keep-stage reserve          60 ps at SS in revision A, met in     ``make
                            revision B, spares of each kind left  revb-reserve``
Scan shift                  A pattern passes through every chain  Scan shift
                                                                  simulation
Reset                       No control output unknown after       Four-state
                            reset                                 simulation
==========================  ====================================  =============

A target that is not met yet is listed in ``signoff/pending`` with its figure.

Derivative: compact outline
---------------------------

``ocg_compact`` is the same block on a smaller outline, for a chip that
carries four instances. It is a level of its own, with revision A's RTL
(frozen at commit 5c00f18, ``FIFO_DEPTH`` 8) and synthesized netlist, the same
modes, clocks, ports, constraints and targets, and a die at most 22,195 um2,
15% below revision A's 26,112.4 um2. Revision B is not carried over, so the
derivative needs neither the keep-stage reserve nor the MAJx2 stock. It keeps
the MAJx2 pairs all the same, because the spare-group script places them.

The derivative runs revision A's Makefile and stage scripts in a work tree of
its own, ``build/compact/tree``, which ``compact/tree.py`` lays out on every
call. The tree links every file of the repository, except that a file under
``compact/`` stands in for the one at the same path. Each stand-in sources
the file that it amends, through the tree's link ``base/`` to the repository,
and changes only what is listed below, so no input of a revision A stage
changes. Any target runs in the tree as ``make compact-TARGET`` (for example
``make compact-place``), and ``make signoff-compact`` builds the level, runs
its own checks and signs it off with ``signoff/ocg_compact.toml``.

==================================  ==============================================
Stand-in                            Change from revision A
==================================  ==============================================
``flow/settings/floorplan.tcl``     Outline, channel widths, plan-check ranges
``flow/settings/place.tcl``         Global placement density 0.60
``flow/settings/reserve.tcl``       West input margin in place of the keep-stage
                                    reserve
``flow/floorplan/pin_order.csv``    North and south pin offsets
``flow/floorplan/bumps.tcl``        Bump phase
``flow/floorplan/ir_phases.tcl``    New: static drop over the bump phases
``flow/route/global.tcl``           Slew repaired again after setup repair at
                                    global route, and a second global route
==================================  ==============================================

Outline
~~~~~~~

The west and east edges keep revision A's length, so the abutment with the
voxelizer and the west and east pin offsets stay as they are. The width is
the widest that the goal allows. The die may be 22,195 / 114.48 = 193.88 um
wide, so the core may be 189.56 um, which rounds down to 189.216 um on the
0.432 um grid.

==============================  ====================================
Item                            Value
==============================  ====================================
Die                             193.536 x 114.480 um, 22,155.7 um2
Core                            189.216 x 110.160 um, 20,843.8 um2
Core margin                     2.16 um on each side
Aspect of the core              1.72:1
Utilization at the outline      61.0% (61.5% at the RTL freeze)
==============================  ====================================

The floorplan script sizes the core from a utilization and an aspect, so the
derivative set 0.6145 and 0.582, which gave exactly this outline for the
netlist of the RTL freeze (6,488.6 um2) and the nine macros of 6,320.2 um2.
The settings now hold the core fixed, and the netlist of commit b1bbc12
(6,394.6 um2) fills it at 61.0%.

Channels and columns
~~~~~~~~~~~~~~~~~~~~

The macro rows, orientations and slots are revision A's. The width comes out
of the channels, because the columns are already at revision A's floor of
about 15 um. Revision A's channel rule asks for
1.15 x 2 x 513.6 / (42 x 0.447) = 62.9 um for channels A to D and 31.5 um for
E at this outline's standard-cell density of 44.7%, far more than the core
has. The derivative therefore sets every channel to 25.056 um (58 grid steps)
by pinning the rule's range to that one value, and the columns take the rest.

======================  ============  ========================================
Region                  Width (um)    Contents
======================  ============  ========================================
West column             15.120        West interface, config, loader
Macros, north row       5 x 16.72     N1 to N4, R9
Channels A, B (C, D)    25.056 each   Readers, level-1 nodes
Channel E               25.056        Reader 4
East column             15.328        Root, slot assigner, east interface
======================  ============  ========================================

===========  ===========  ============  ============
Slot         Orientation  x (um)        y (um)
===========  ===========  ============  ============
N1, S1       MY           17.280        70.320, 2.160
N2, S2       R0           59.056        70.320, 2.160
N3, S3       MY           75.776        70.320, 2.160
N4, S4       R0           117.552       70.320, 2.160
R9           MY           134.272       70.320
===========  ===========  ============  ============

Inside its halo, a channel has 22.9 x 40.9 = 937 um2 of rows, and its two
readers take 1,027 um2 at synthesis before scan, clock and hold buffers. No
pair channel can hold its readers, so each pair spills into the band at its
mouth, the band being the only place next to both SRAM pin edges. Channel E
holds its one reader. The placer spreads the cells at a uniform density of
0.60, the lowest that it takes for this outline (a lower setting is raised to
it with GPL-0302), so every channel is filled to about the same density and
the rest of each pair of readers lies in the band beside the channel. The
plan check holds each channel to the block's average density plus the growth
of 15%.

The band is 26.16 um high, as in revision A, and 158.8 um long from the west
edge of N1 to the east edge of channel E, against 193.3 um. It carries the
same nets per cut over a shorter length, so its routing is judged at global
route before any detailed route (*Compact-outline trials*).

Pins
~~~~

The west and east pins keep revision A's offsets. The north and south pins
were moved from revision A's offsets in proportion within each column and
channel, and each ``scan_in[k]`` and ``scan_out[k]`` then lies over strip k of
the derivative's placement.

=====  ==============================================  ===========================
Chain  ``scan_in[k]`` and ``scan_out[k]`` offset (um)  Over
=====  ==============================================  ===========================
0      9.708                                           West column
1      43.692                                          Channels A and C
2      54.684                                          Channels A and C
3      101.916                                         Channels B and D
4      113.052                                         Channels B and D
5      156.444                                         Channel E, open south edge
6      168.252                                         Channel E, open south edge
7      182.220                                         East column
=====  ==============================================  ===========================

The clock, reset and test pins start at x = 97.692 um over channel B, 8 M5
tracks apart.

Power grid and bump phase
~~~~~~~~~~~~~~~~~~~~~~~~~

The straps are revision A's. On a narrower die fewer bumps fall on the
outline, and the chip may place the block at any phase of its 50 um bump
pattern, so the drop is run at floorplan for every phase.
``flow/floorplan/ir_phases.tcl`` shifts both rails together by (dx, dy) over
a 5 um grid of the pattern, then in 1 um and 0.25 um steps where a row or a
column of bumps leaves the die, with the nine macros at 7 mW and the logic at
26.3 mW over the taps, as the floorplan estimate does.

=====================  =========  ==========  =========  ==========
Phase (dx, dy) in um   VDD bumps  VDD drop    VSS bumps  VSS drop
=====================  =========  ==========  =========  ==========
Centred (0, 0)         6          1.39%       12         1.13%
(3, 17)                6          1.94%       8          1.27%
(28, 7.3)              8          1.24%       6          1.87%
=====================  =========  ==========  =========  ==========

The worst phase is (3, 17), where the VDD bumps stand in columns at x = 49.8,
99.8 and 149.8 um and rows at y = 49.2 and 99.2 um. No pad covers the west
SRAM column, and the worst node is the VDD pin of SRAM copy 5 in the
south-west corner, 35 um from the nearest pad. The derivative's bump file
(``compact/flow/floorplan/bumps.tcl``) and ``signoff/ocg_compact.bumps.toml``
take that phase. The worst drop leaves about a third of the 3% limit, and
the drop peaks at the SRAM pins and not in a logic column far from the pads,
so the strap pitch stays as in revision A.

Spares and scan
~~~~~~~~~~~~~~~

The spare-group script sets the count from the area and the pitch from the
grid points clear of the macros, as in revision A. It places 106 groups on an
11.4 um pitch, 171.5 um2 or 2.45% of 7,013.6 um2, and the farthest row site
is 14.4 um from a group. The chains are stitched by location on the
derivative's placement and hold 1,074 to 1,075 flops (8,491 design flops and
106 spare flops).

West interface timing
~~~~~~~~~~~~~~~~~~~~~

The west input path from ``west_data`` to ``u_west_if.entry0_in_range`` has
the least setup margin of revision A before the first-entry change (+2.4 ps
at SS, +17.0 ps in release 1.7). Its slack moves one for
one with the west port registers' clock lateness against the mean, because
the port delays count from the register nearest the mean arrival. The
derivative's flow therefore times the west inputs 15 ps inside their budget
from placement to the timing ECO, in place of the keep-stage reserve
(``flow/settings/reserve.tcl`` of the tree). The sign-off constraints do not
carry this bound, and the final reports leave it out.

The tree is given a target for the west port registers: each is clocked no
earlier than the mean of all registers and at most 47.2 ps after it, the
port-register limit, at both corners. ``make compact-west-check`` holds the
placed database to a west input slack of at least 15 ps with ideal clocks at
SS and the final database to the lateness target. On revision A's placed
database the first part fails (-0.2 ps), and revision A's final west port
registers are clocked 18.7 to 35.9 ps after the mean at SS.

Plan check
~~~~~~~~~~

The plan check reads its ranges from the settings, so the derivative restates
them there. Revision A's own ranges are the check's defaults.

=================================  ==================  ==================
Range                              Revision A          Derivative
=================================  ==================  ==================
Utilization at the outline         50 to 54%           60 to 63%
Utilization after placement        50 to 60%           62 to 70%
Aspect of the core                 1.9 to 2.1          1.5 to 2.5
Column width                       15 to 25 um         14 to 25 um
Channel density                    Block average plus  Block average plus
                                   15%                 15%
=================================  ==================  ==================

Run on revision A's placed database with the derivative's settings, the check
fails on the utilization after placement, 55.7% against 62 to 70%, and passes
the rest (*Compact-outline trials*). The utilization at the outline is read
from the settings, so it judges the plan and not the database.

Derivative: low power
---------------------

``ocg_lp`` is the compact derivative with its power cut, for the same chip of
four instances. It is a level of its own on the compact outline (die
193.536 x 114.480 um, core 189.216 x 110.160 um), with the same ports, pin
order, modes, clocks, budgets and constraints and every target of
``ocg_compact``. On the sign-off workload (the bench's whole
``test=workload`` run, with the 4 mW a macro added) it must draw at most
75.7 mW, 15% below the 89.05 mW of ``ocg_compact`` at release 1.2, and the
rest of the block (``power_mw`` less ``macro_power_mw``) must also fall by at
least 15%, from 26.04 mW to at most 22.13 mW.

The derivative has an RTL revision of its own, because the main levers are in
the RTL. Its design file ``designs/ocg_lp.json`` lists revision A's files with
five stand-ins from ``lp/rtl/``, which keep their module names. The model and
the testbench are unchanged, since no output changes.

=========================  ===================================================
File                       Change from revision A
=========================  ===================================================
``lp/rtl/ocg.sv``          ``FIFO_DEPTH`` 4, ``scan_en`` to the new gates
``lp/rtl/ocg_sram.sv``     Clock gate on the macro, enabled by the chip enable
``lp/rtl/ocg_reader.sv``   Gates on the tile settings and each ring entry
``lp/rtl/ocg_config.sv``   Gates on the written registers, the slot shadows,
                           the tile copies and the read-back queue
``lp/rtl/ocg_loader.sv``   Gates on each slot's word ranges, and the tile-copy
                           enable for the configuration registers
=========================  ===================================================

The derivative runs revision A's Makefile and stage scripts in a work tree,
``build/lp/tree``, which ``lp/tree.py`` lays out on every call. The files
under ``compact/`` stand in first and those under ``lp/`` over them, and the
tree's ``design.json`` is the derivative's design file, so the tree
synthesizes, simulates and lays out the derivative's own RTL into
``build/lp``. Any target runs there as ``make lp-TARGET``, and ``make
signoff-lp`` builds the level, runs its own checks and signs it off with
``signoff/ocg_lp.toml``. No input of a revision A, revision B or
``ocg_compact`` stage changes.

=====================================  ========================================
Flow stand-in                          Change from the compact derivative
=====================================  ========================================
``lp/flow/settings/floorplan.tcl``     Core held at the compact core, plan
                                       ranges from the derivative's synthesis
``lp/flow/cts/cts.tcl``                SRAM gates hung on the register tree,
                                       no dummy loads, far leaf registers
                                       buffered, port registers moved
                                       towards the mean
``lp/flow/eco/repair.tcl``             Slew repaired at SS on the routed
                                       parasitics, with a 20% margin, before
                                       the timing repair in func mode
=====================================  ========================================

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The baseline is ``ocg_compact``'s release 1.2 build (*Low-power baseline*).
Of its 89.05 mW, 63.01 mW is the macros: the fixed 36 mW and 27.01 mW of the
SRAM view, which charges 1.345 pJ on every clock edge whether or not
``ce_in`` is high. Of the 26.04 mW left, the clock tree takes 12.57 mW and
the flops 11.41 mW, nearly all of it the internal power of their clock pins,
and the logic between the flops 1.86 mW. The thirteen clock gates of
revision A are open in 94% to 99% of the workload's cycles, and the largest
register groups (the readers' rings and word buffers) change their outputs in
less than 1% of cycles. The 909 dummy loads that balance the tree's leaves
draw 1.99 mW, and the 2,374 hold buffers 0.05 mW.

Levers
~~~~~~

Each lever was judged at the clock tree with a power estimate on the
workload's activity (*Low-power trials*). ``make lp-estimate`` runs the
sign-off power check alone on the stage's database, which stops at
extraction before routing but has by then annotated the workload's activity
on that netlist, and ``flow/check/power_estimate.tcl`` reads that activity
with placement parasitics at TT. On ``ocg_compact``'s tree database it gave
88.91 mW, with 26.04 mW outside the macros, against the sign-off figures of
89.05 and 26.04 mW, so it is used without a scale factor.

SRAM clock gates (L1)
   Each macro has an ICG whose enable is the wrapper's chip enable
   (``write_enable || read_enable``) and whose test enable is ``scan_en``.
   The wrapper asserts on every bench run that the two enables are equal.
   The gate drives the macro's clock pin through a ``BUFx12`` beside the
   pin, which replaces revision A's SRAM clock buffer, and the gate's own
   clock pin is hung on the nearest leaf of the register tree, as the macro
   was. The enable is six gates from its flops and is timed at the gate's
   clock pin at SS. The latency table does not change.

FIFO depth (L3)
   ``FIFO_DEPTH`` is 4, where the throughput run gives 927 records per 1000
   cycles against at least 850. It removes 1,323 flops, four ring entries of
   36 bits in each of the nine readers.

Register gates (L2)
   A group is gated only where the gate enable comes from flops through at
   most two gates, and it keeps its own load condition inside the gated
   clock, so the enable may be looser than the load but never misses it. An
   assertion beside each gate checks on every bench run that the gate is
   open whenever its group loads. Port registers, the leaf FIFO heads and the
   merge-node FIFO entries keep multiplexer enables.

Clock tree
   The tree is built without dummy loads. The SRAM gates hang on the
   register tree. Registers that lie more than 45 um from their leaf buffer
   get a ``BUFx12`` of their own at their centre, because a leaf of the
   loader's thinned branch reached 71 um and 78.6 ps of routed clock slew at
   TT. A port register more than 40 ps after the mean at SS after the tree
   is built moves to the net above its leaf buffer, on the same gated
   clock.

Hold buffers
   The hold buffers draw 0.05 mW in ``ocg_compact``, so they are not a
   power lever. Their largest cause is the scan chain hopping from early to
   late clock domains (64% of them sit on scan inputs). The register gates
   add such hops, and the tree stage's hold buffers rose from 2,135 to 3,734
   with them. The stitching is left as it is.

Slew after routing
   No stage of revision A repairs slew after global route. In the
   derivative, a 146 um net to ``u_config.z_active[3]_reg`` came to 246 ps
   on its global route and to 354 ps at SS once routed, so the ECO stage
   repairs slew on the routed parasitics before it repairs timing, with the
   20% margin of the global-route repair.

Recovery after routing (L4)
   Not taken. The logic between the flops draws 1.86 mW, so downsizing it
   could not carry a lever's share, and it would spend the slew margin that
   keeps the electrical check clean.

=================================================  =====  ========================  ======
Gate                                               Flops  Enable                    Open
=================================================  =====  ========================  ======
``gen_copy[p].u_sram.u_gate``, nine                macro  chip enable               22%
``gen_copy[p].u_reader.u_tile_gate``, nine         116    idle with a slot ready    0.3%
``gen_copy[p].u_reader.gen_ring[i].u_ring_gate``   36     head full, write
                                                          pointer at entry i        25 to 39%
``u_config.gen_shadow[s].u_shadow_gate``, two      168    slot free                 3.2%,
                                                                                    0.6%
``u_config.u_write_gate``                          183    write packet at the
                                                          head, or reset            0.2%
``u_config.u_queue_gate``                          148    queue not empty, or
                                                          read packet at the head   0%
``u_config.u_tile_gate``                           153    outside a tile, or
                                                          last beat                 82.5%
``u_loader.gen_slot[s].u_range_gate``, two         126    write into the slot       5.6%
=================================================  =====  ========================  ======

The readers' candidate keys and word buffers were left ungated, because the
enables within two gates (``word_count != 0``, ``inflight || word_count !=
0``) are open in 98% of the workload's cycles.

Size and outline
~~~~~~~~~~~~~~~~

The derivative is smaller than the 48,000 cells of the full instance, and
this is its own size: 43,783 cells synthesized (40,226 of logic), 7,501
flops and 65 clock gates, against 48,494 cells and 8,491 flops of
``ocg_compact`` (commit 1b053ba). Its netlist and the nine macros fill 58.0%
of the compact core, which the compact settings hold fixed. The channels, columns, pins,
bump phase, grid, west input margin and placement density are the compact
derivative's.

=================================  ==================  ==================
Range of the plan check            ``ocg_compact``     ``ocg_lp``
=================================  ==================  ==================
Utilization at the outline         60 to 63%           56 to 59%
Utilization after placement        62 to 70%           58 to 66%
=================================  ==================  ==================

Derivative: faster speed grade
------------------------------

``ocg_fast`` is the full instance in a faster speed bin, for a chip whose
sparse-convolution engines run ``core_clk`` at 800 ps (1.25 GHz). It is a
level of its own with revision A's die (228.096 x 114.480 um), pins, edges,
bump sites and floorplan, and every target of revision A: setup at SS with 5%
OCV and 28 ps of uncertainty and hold at FF with 8 ps in ``func`` and
``shift``, ``scan_clk`` at 10 ns in ``shift``, SLVT on at most 32% of cells,
static drop within 3% a rail, spare groups within 20 um of every cell, eight
balanced chains and clock gating on the readers, the tree and the loader. Its
limits stand in ``signoff/ocg_fast.limits.toml``. Revision B's changes are
not carried, so it holds no keep-stage reserve.

Budgets
~~~~~~~

The neighbours run on the same clock and keep revision A's share of the
cycle, each budget counted from the mean clock arrival of the registers:

======================  ========  =======  ===================================
Path                    Outside   Inside   Derivation
======================  ========  =======  ===================================
``west_*`` in and out   322 ps    450 ps   40.3% of the period, as 380 of 943
``east_*`` in and out   399 ps    373 ps   49.8% of the period, as 470 of 943
``scan_*`` in ``func``  240 ps    532 ps   30% of the period
``rst_n``               800 ps             One period to the synchronizer
======================  ========  =======  ===================================

The west input path loses 85 ps against revision A (535 to 450 ps), not the
budget's 58, because the period falls too. Revision A's placed database
misses it by 85.2 ps under these constraints (``make fast-west-check`` on
that database), so the west inputs must close at placement with ideal
clocks by at least 15 ps, as in ``ocg_compact``.

The port registers lie within the larger of 5% of the period and 30 ps of the
mean, 40 ps. Because the tree is rebuilt, the ``west_*`` and ``east_*`` port
registers are clocked from ungated leaves of their own with a target of 25 ps
at SS after the tree, and the west input registers sit after the mean, since
every picosecond early comes off the west input path.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Revision A's table uses 13 of its 14 edges, so the speed grade may add one
register stage. A synthesis of revision A at 800 ps with ideal clocks and
every Vt allowed ranked the path classes (*Speed grade: paths by class at
800 ps*). The SRAM read was the class that Vt can't close, because the
macro's derated clock-to-output takes 240 ps of the period and its pin wires
come on top, so the stage went there. Each reader registers its macro's read
word once and forms the row-neighbour flags from that register:

======  ======================================================================
Edge    Stage
======  ======================================================================
1       Loader write register holds the last word
2       SRAM write, and the flush word when the filter left a key held
3       SRAM write of the flush word, slot passes to the readers
4       Address of the reader's first word sampled by the SRAM
5       Reader read register (``arriving_data``), added in the speed grade
6       Reader word buffer
7       Start key's offsets, bounds and row neighbours into the candidate
        register
8       Leaf FIFO head register
9 - 12  Tree levels 1 to 4, each into the FIFO of the next, the root into the
        slot assigner's input FIFO
13      Slot assigner keep register
14      Slot number and east output register
======  ======================================================================

That is 14 edges in the worst case and 13 without a flush, and ``make latency``
measures 14 on the speed grade's RTL. The read credit counts
the word in the new register, so each reader still holds at most three words.
The other classes close without a stage, by Vt and sizing at placement.

RTL revision
~~~~~~~~~~~~

The design file ``designs/ocg_fast.json`` lists revision A's files with two
stand-ins from ``fast/rtl/``, which keep their module names. The model and
the testbench are unchanged, since no output changes.

==========================  ==================================================
File                        Change from revision A
==========================  ==================================================
``fast/rtl/ocg.sv``         ``FIFO_DEPTH`` 5
``fast/rtl/ocg_reader.sv``  Read register ahead of the word buffer, read
                            credit and end condition counting it
==========================  ==================================================

Flow
~~~~

The derivative runs revision A's Makefile and stage scripts in a work tree,
``build/fast/tree``, which ``flow/tree.py`` lays out on every call, with the
files under ``fast/`` standing in. Any target runs there as ``make
fast-TARGET``, and ``make signoff-fast`` builds the level, runs its own checks
and signs it off with ``signoff/ocg_fast.toml``. No input of a revision A,
revision B, ``ocg_compact`` or ``ocg_lp`` stage changes.

=======================================  =====================================
Stand-in                                 Change from revision A
=======================================  =====================================
``fast/constraints/func/*.sdc``          800 ps clock, the budgets above, the
                                         reset bound of one period
``fast/flow/synth/synth.tcl``            Logic mapped to RVT and LVT against
                                         800 ps, the west compare cone on SLVT
``fast/flow/settings/floorplan.tcl``     Core held at revision A's core
``fast/flow/settings/reserve.tcl``       No keep-stage reserve
``fast/flow/place/scan_chains.py``       Each strip stitched one clock branch
                                         after another, chain ends near their
                                         pins, off the spare flops
``fast/flow/settings/cts.tcl``           SLVT tree buffers, port-register
                                         leaves
``fast/flow/cts/cts.tcl``                Port registers clocked from leaves of
                                         their own
``fast/flow/eco/repair.tcl``             ``ocg_lp``'s, which repairs slew on
                                         the routed parasitics, with each
                                         leftover hold buffer on the pin of
                                         its path with the most setup room
``fast/flow/views/check.tcl``            The views judged at 800 ps against
                                         the budgets above
=======================================  =====================================

Threshold voltage
~~~~~~~~~~~~~~~~~

At SS a buffer stage of the kit is about 22% faster on LVT and about 34% on
SLVT than on RVT. Synthesis maps logic to RVT and LVT against the 800 ps
clock and flops to LVT. Placement repair swaps cells to LVT on the paths that
need it, and SLVT comes from repair after the tree, on paths that LVT can't
close, planned at no more than 20% of cells. The one exception is the west
compare cone. Placement repair leaves every path near zero, and the west
inputs kept only +3.5 ps at placement where they need 15 ps (*Speed grade
trials*), so synthesis lists the cells on the timed paths from the west
inputs to the in-range flags at SS and swaps them to their SLVT twins, 71
cells. The tree buffers are SLVT, because a shorter insertion lowers the
derate on every path whose branches part near the root. Standard cells leak about 35 uW of the
block's 1.2 mW at TT, the rest being the SRAM view's, so the swap's leakage
is small beside the macros'.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The SRAM clock pins are hung on the register tree as in revision A. The
``west_*`` and ``east_*`` port registers that sit on the ungated tree are
taken off it before it is built. Once it stands, each side's registers are
halved across the longer side of their spread until a group holds at most
24, each group gets an SLVT ``BUFx12`` at its centre, and each side's leaves
hang on one driver. The driver's tap on the ungated tree and its size are
chosen by the measured arrival at SS, so that the west side's earliest
register lies 4 ps after the mean and the east side's mean at the mean. The
west port registers, all in ``u_west_if``, are placed up to 104 um into the
block, so leaves cut north to south alone would span that width.

A scan chain's first and last flops are port registers too, since they meet
``scan_in`` and ``scan_out``. The floorplan holds each chain end within 15 um
of its pin, and no flop of the ungated tree lies within 20 um of any scan
pin: the flops there are the readers', behind their gates, and one or two
spare flops, whose leaves arrive 29 to 54 ps after the mean. Each chain
therefore starts and ends within 12 um of its pin, on a flop of the ungated
tree where one lies that near, else on a gated flop, and on a spare flop only
where nothing else does. After the tree, each chain end further than 15 ps
from the mean at SS moves to the leaf within 30 um, behind the same gate,
whose registers arrive nearest the mean.

Hold at FF on the west inputs (minimum input delay 0) is fixed after the fork,
on the branch to the data registers, so that no hold buffer lands on the
compare. The tree script holds each net from a west input to its first fork
against change, and the hold is stored in the database for the later stages.
Before the tree's hold repair, each west data register short of the hold
margin gets its delay on the input pin of its hold path whose setup path has
the most slack, which is its multiplexer's data pin after the fork. A buffer
at the register's input would also delay the select path: in trial 7, where
hold repair put them there, three of them took a ``west_valid`` path to
-21.1 ps once routed. The ECO stage places its leftover hold buffers by the
same rule.

Most hold buffers in revision A's flow protect scan inputs, where the chain
hops between clock branches: on the speed grade's first tree, 671 of the
1,045 hops between branches needed a buffer against 171 of 7,206 hops within
one. Each strip is therefore stitched one branch after another, the branches
north to south by their mean position, which cuts the hops between branches
from 1,077 to 54 for 12% more flop-to-flop distance.

Size
~~~~

This is the derivative's own size. With the read register and the
first-entry records, depth 4 gives 46,805 cells (42,990 of logic, 8,104
flops) and depth 5 gives 49,356, so depth 4 is the nearest to the
48,000-cell estimate and ``ocg_fast`` uses ``FIFO_DEPTH`` 4 (*Cell count by
leaf FIFO depth*, section After the first-entry change). The bench gives 915
records per 1000 cycles at depth 4. The netlist and the nine macros fill
50.5% of revision A's core, which revision A's floorplan settings hold.

Derivative: 256x32 memories
---------------------------

``ocg_ram32`` is the full instance for a chip whose memory set has a 256-word
by 32-bit macro, ``fakeram7_256x32``, and no 256 by 64. It is a level of its
own with revision A's die (228.096 x 114.480 um), bump sites, west and east
pins, modes, clocks and targets: ``core_clk`` at 943 ps, the west and east
budgets of 380 and 470 ps, port registers within 47.2 ps of the mean, clock
slew of at most 60 ps, SLVT on at most 32% of cells, static drop within 3% a
rail with 4 mW a macro, spare groups within 20 um of every cell, eight
balanced chains and clock gating on the readers, the tree and the loader.
Its limits stand in ``signoff/ocg_ram32.limits.toml``, and its configuration
is ``signoff/ocg_ram32.toml``.

Macro pairing
~~~~~~~~~~~~~

``fakeram7_256x32`` is 8.360 x 42.000 um, with its 77 pins on one vertical
edge on M4. Its Liberty view equals the 64-bit macro's but for width and
area: 218 ps from clock to output, 50 ps of setup, and 1.345 pJ on every
clock edge. Each SRAM copy becomes two macros on one address, chip enable and
write enable. The low half (``u_ram_low``) holds bits 31 to 0 of the word,
key 0, and the high half (``u_ram_high``) bits 63 to 32, key 1. Only the SRAM
wrapper changes:

==============================  ==============================================
File                            Change from revision A
==============================  ==============================================
``ram32/rtl/ocg_sram.sv``       Two ``fakeram7_256x32`` on the copy's address
                                mux and chip enable, in place of one
                                ``fakeram_256x64``
==============================  ==============================================

The address mux and the chip-enable OR serve both halves, so at
``FIFO_DEPTH`` 7 the netlist has 48,633 cells and 8,491 flops against
revision A's 48,494 cells and 8,491 flops (``ocg.count.txt`` of both
syntheses at commit 1b053ba), with eighteen macros of 351.12 um2 that cover
revision A's 6,320.2 um2. The
project's model of the macro, ``ram32/rtl/models/fakeram7_256x32.sv``, writes
as the Liberty view's ``memory_write`` does. The kit's own Verilog view ORs
the new data into the old word, and the locked bench fails all twelve of its
runs on a model that does so. Latency, throughput and the outputs are
revision A's (tile latency 13 cycles, 929 records per 1000 cycles at depth
7 and 927 at depth 4).

Channels
~~~~~~~~

A macro's pins lie on one edge, and a channel face serves one macro. Revision
A served nine macros with four and a half channels, each holding two readers
and their level-1 node. Eighteen macros need eighteen faces, so each channel
serves one copy: the low half stands on its west face (MY, pins east), the
high half on its east face (R0, pins west), and the copy's reader between
them, so both halves of a read word meet in the reader. Neighbouring copies
stand back to back, blank edge to blank edge.

Revision A's channel rule would ask about 40 um for each reader, which five
copies in one row can't have on a 223.8 um core, so the channel width is set
from the reader instead. ``flow/floorplan/macros.py`` (the derivative's
stand-in) measures the reader at 513.6 um2 in the synthesized netlist, 590.6
um2 after 15% of growth, and sizes a 42 um channel to hold it at 70%:

.. math::

   w = \frac{590.6\ \mu\mathrm{m}^2}{42\ \mu\mathrm{m} \times 0.70} = 20.1\ \mu\mathrm{m}

within the plan's 18 to 22 um. A column, the two halves and the channel, is
kept on the 0.432 um placement grid, which gives 36.72 um columns and 20.0 um
channels.

Floorplan
~~~~~~~~~

Four channel columns hold one copy in the north row and one in the south
row, the two readers of one level-1 node, and the node sits where the column
crosses the band. The ninth copy, the (0, 0) offset pair that feeds the root,
takes a fifth column at the east end of the north row, facing the root:

==============  =====================  ========  ========
Region          x (um from the core)   Width     Copies
==============  =====================  ========  ========
West column     0 to 18.144            18.144
Column 1        18.144 to 54.864       36.72     0 N, 1 S
Column 2        54.864 to 91.584       36.72     2 N, 3 S
Column 3        91.584 to 128.304      36.72     5 N, 6 S
Column 4        128.304 to 165.024     36.72     7 N, 8 S
Column 5        165.024 to 201.744     36.72     4 N
East region     201.744 to 223.776     22.032    Root, slot assigner
==============  =====================  ========  ========

The north row holds five channels beside an 18.1 um west column and a 22.0 um
east region, so the ninth copy does not split between the rows. The south
row's fifth place, 58.8 um wide, belongs to the east region.

The plan places each reader in its own channel, and what the channel's rows
can't hold at the channel's mouth, in the band. That was not reached. The
placer at revision A's target density spreads each reader beyond its channel
along the rows, east of its own channel. Fences around the readers kept all
other logic out of the channels and pushed it into the band, and fences held
only during global placement stretched the readers so that their own paths
missed by 114.5 ps at placement (*Trials of the 256x32-memory derivative*).
The layout keeps the free placement, whose classes close at placement and
whose band is no hotter than revision A's, and ``make ram32-plan-check``
fails on the nine readers, which hold 0 to 59% of their registers in their
channels and mouths against the plan's 90%.

Write bus
~~~~~~~~~

The loader's address and controls reach eighteen macro pins each and every
data bit nine, the low bits on each channel's west face and the high bits on
its east face. Over a macro M1 to M4 are blocked, so a bus wire that crosses
a macro row runs on M6 and drops into each channel from above.
``ram32/flow/check/write_bus.py`` traces the bus back from every data and
address pin through its buffers and sums its global-route guides by region
and layer: 16.6% of its 36,011 um of guides lie in the band, and 83.4% in
the macro rows, of them 53% on M6. The router chose that path. No setting
steers the bus, because the router's layer ranges apply to all signal nets
or all clock nets, not to a chosen few.

Power and drop
~~~~~~~~~~~~~~

The sign-off power adds 4 mW to each macro's own view, about 7.0 mW a macro
in all, and the kit's typical-only view charges both halves the full
clock-pin energy. Revision A's 89.2 mW is about 26 mW of logic and 63 mW of
macros, so the derivative is about 26 mW and 126 mW, about 152 mW, an
estimate on that view that carries no goal. The macro rows draw about
20 W/mm2, twice revision A's. The first layout's sign-off run measured
152.4 mW, 125.9 mW of it in the macros and 26.5 mW in the rest, and a drop
of 1.36% on VDD and 1.38% on VSS (*Trials of the 256x32-memory derivative*).

``flow/floorplan/ir.tcl`` runs the static drop at floorplan with the eighteen
macros at 7.0 mW and the logic at 26.3 mW over the taps, on revision A's bump
plan. It read 1.42% on VDD and 1.39% on VSS, under the 2.5% at which the
plan falls back to M5 at 2.7 um over the macros with a tighter M7, so the
macro rows keep revision A's M5 pitch of 5.4 um. Back-to-back macros share
their halos, and pdngen drops a strap that falls in a neighbour's halo, so
the straps over each macro start 1.4 um inside it. Every macro then takes
two M5 pairs of each rail on its M4 rails, which the plan check counts.

Pins
~~~~

The west and east pins keep revision A's order and offsets for the abutment.
Revision A's north and south offsets put ``scan_in[2]``, ``[4]``, ``[6]`` and
``scan_out[2]``, ``[4]``, ``[6]`` over macros, so the north and south pins
keep their edges and order and take offsets over the west column, the
channels and the east region. Each chain's strip holds a channel or a column
under its pins (*Output coordinate generator integration*, section
256x32-memory derivative).

Clock
~~~~~

The tree script is the speed grade's, on revision A's LVT tree buffers. The
west and east port registers are clocked from leaves of their own, the west
side's earliest register aimed 4 ps after the mean. Both halves of a copy
hang on one leaf of the ungated tree, the one nearest the midpoint of their
clock pins, each through a buffer of its own beside its pin. Hung on their
reader's clock-gate leaf instead, the halves were clocked 58 to 122 ps
before the mean at SS, which the write bus into the 50 ps macro pins would
pay.

Spares and scan
~~~~~~~~~~~~~~~

A uniform grid of spare groups leaves a 20 um channel between 8.36 um macros
with no group, or with groups too near a macro to fit, so the derivative's
``spares.py`` lays its grid region by region: each free strip between the
macros takes columns of its own, every channel at least one. At 2.5% of cell
area that is 110 groups on a 12.1 um pitch, every row within 12.1 um of one.
The chains are stitched by location and clock branch as in the speed grade,
each end within 12 um of its pin.

Flow
~~~~

The derivative runs revision A's Makefile and stage scripts in a work tree,
``build/ram32/tree``, with the files under ``ram32/`` standing in. Any target
runs there as ``make ram32-TARGET``, ``make ram32-function`` runs its
function checks and ``make signoff-ram32`` builds the level, runs its own
checks and signs it off. A stand-in that amends revision A's or the speed
grade's script reads that script and changes the named part.

=======================================  =====================================
Stand-in                                 Change
=======================================  =====================================
``ram32/constraints/*/ocg.sdc``,         Revision A's constraints, with the
``derate.sdc``                           10% derate on the new macro
``ram32/flow/synth/*.tcl``               Revision A's, on the new macro
``ram32/flow/settings/common.tcl``       The new macro's LEF and Liberty
``ram32/flow/settings/floorplan.tcl``    Slots, channel sizing, macro straps
``ram32/flow/floorplan/macros.py``       Columns of two halves and a channel
``ram32/flow/floorplan/pin_order.csv``   North and south offsets over
                                         channels
``ram32/flow/place/spares.py``           Spare grid laid region by region
``ram32/flow/place/scan_chains.py``      The speed grade's
``ram32/flow/settings/cts.tcl``,         The speed grade's port-register
``ram32/flow/cts/cts.tcl``               leaves on LVT, both halves on one
                                         leaf
``ram32/flow/eco/repair.tcl``            The speed grade's, with slew repair
                                         on the routed parasitics
``ram32/flow/check/plan_check.py``       Halves, channels, straps and readers
``ram32/flow/check/path_classes.tcl``    The write bus as a class
``ram32/flow/final/stream.py``           The new macro streamed as a black box
=======================================  =====================================
