Output coordinate generator interface
=====================================

The output coordinate generator (``ocg``) takes sorted tiles of voxel keys on
its west port and returns, on its east port, every output coordinate that a
3x3x3 sparse convolution reaches from those keys. Each output coordinate
appears once per tile, with a 27-bit mask of the kernel offsets that reach it
and a dense output slot number. This document gives everything that is seen at
the ports and in the registers. The internal design is in the *Output
coordinate generator specification*.

Ports
-----

All ports are synchronous to ``core_clk`` except ``rst_n``, which is
asynchronous, and the scan ports, which are used in scan shift only.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Bits
     - Edge
     - Description
   * - ``west_valid``
     - in
     - 1
     - west
     - A beat is offered.
   * - ``west_ready``
     - out
     - 1
     - west
     - The block takes the beat at this edge. Driven by a flop.
   * - ``west_type``
     - in
     - 1
     - west
     - 0 for a key beat, 1 for a configuration packet.
   * - ``west_last``
     - in
     - 1
     - west
     - Last key beat of a tile. Ignored on a configuration packet.
   * - ``west_keep``
     - in
     - 2
     - west
     - Lane valid bits of a key beat. Bit 0 marks key 0, bit 1 marks key 1.
   * - ``west_data``
     - in
     - 64
     - west
     - Key 0 in [31:0] and key 1 in [63:32], or a configuration packet.
   * - ``east_valid``
     - out
     - 1
     - east
     - A record or read-back packet is offered. Driven by a flop.
   * - ``east_ready``
     - in
     - 1
     - east
     - The receiver takes the word at this edge. Reaches flops only.
   * - ``east_type``
     - out
     - 1
     - east
     - 0 for a record, 1 for a read-back packet. Driven by flops.
   * - ``east_data``
     - out
     - 80
     - east
     - Record or read-back packet. Driven by flops.
   * - ``core_clk``
     - in
     - 1
     - north
     - Functional clock, 943 ps.
   * - ``scan_clk``
     - in
     - 1
     - north
     - Scan shift clock, 10 ns. Unrelated to ``core_clk``.
   * - ``rst_n``
     - in
     - 1
     - north
     - Reset, asynchronous, active low.
   * - ``scan_mode``
     - in
     - 1
     - north
     - Static test mode. Selects ``scan_clk`` and bypasses the reset synchronizer.
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 8
     - north
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - south
     - Scan chain outputs. Tied low in the RTL and rewired by scan insertion.

In functional operation ``scan_mode`` and ``scan_en`` must be held low.

Handshake
~~~~~~~~~

Both streams use valid/ready. A word is transferred at a rising edge of
``core_clk`` where valid and ready are both high. Once a sender raises valid it
must hold valid and the word unchanged until the transfer. The block follows
the same rule on the east port. Ready may rise and fall at any time and does
not depend on valid.

Keys
----

A key is 32 bits and names one voxel. Keys sort as unsigned 32-bit numbers,
which orders them by batch, then z, then y, then x.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Range
   * - batch
     - [31:30]
     - 0 to 3
   * - z
     - [29:22]
     - 0 to 255
   * - y
     - [21:11]
     - 0 to 2047
   * - x
     - [10:0]
     - 0 to 2047

An output key is an input key plus a kernel offset (dz, dy, dx), each of -1, 0
or +1. The offset is added field by field. A sum below the field's configured
minimum or above its configured maximum is out of bounds and gives no output.
The batch field is never changed and has no bound.

The mask bit for offset (dz, dy, dx) is bit k = 9(dz+1) + 3(dy+1) + (dx+1), so
bit 0 is (-1, -1, -1), bit 13 is (0, 0, 0) and bit 26 is (+1, +1, +1). Mask
bit k of a record is set when the record's key minus that offset is a key of
the tile and offset k is enabled.

Tiles
-----

A tile is a run of key beats that ends with a beat that has ``west_last`` set.
Configuration packets may come between the key beats of a tile.

- Each lane whose ``west_keep`` bit is set carries a key, on any beat. A beat
  with no lane set carries no key but still belongs to its tile, so it can
  start a tile, and a tile may consist of one such last beat.
- Keys of a tile must be strictly increasing, in lane order within a beat and
  from beat to beat. The block does not check this. With unsorted or repeated
  keys the records of that tile are undefined, but the tile still ends with its
  end record and later tiles are unaffected.
- Keys whose z lies outside the configured z range (``Z_RANGE``) are removed on
  entry, before any other processing.
- At most 256 keys of a tile are kept after the z-range filter. Further keys of
  that tile are discarded, and each accepted beat that holds a discarded key
  sets ``STATUS.oversize``.
- A tile may hold any number of keys from 0 to 256, odd or even.

Records
-------

For each tile the block sends, in increasing key order, one record for every
distinct output key that has a nonzero mask and lies inside the configured core
region. It then sends one end record. Output keys outside the core region are
dropped and take no slot. The core region is a box in z, y and x; batch is not
checked.

Revision B only: an output key whose z lies outside the tile's z range
(``Z_RANGE``) is also dropped and takes no slot. This is the z-range clip. It
removes the halo records one step below the minimum and one step above the
maximum that the input filter alone would let through. The clip uses the same
range as the tile's input filter and compares z only, so batch is not checked.
End records are never clipped.

Each sent record takes the next value of the 20-bit slot counter, which then
increments and wraps from 1048575 to 0. In revision B the wrap sets
``STATUS.wrap``.

.. list-table:: East word, ``east_type`` = 0
   :header-rows: 1

   * - Bits
     - Record
     - End record
   * - [31:0]
     - output key
     - 0
   * - [51:32]
     - slot
     - slot counter after the tile (the next slot to be given)
   * - [78:52]
     - mask
     - 0
   * - [79]
     - 0
     - 1

Every tile sends its end record, also a tile with no keys or with every record
dropped. No record is held back waiting for a later one.

The merged record count of a tile is the number of distinct output keys with a
nonzero mask, including those dropped by the core region and, in revision B,
by the z-range clip. The throughput figure is based on this count.

Configuration packets
---------------------

A configuration packet is one west beat with ``west_type`` set. ``west_last``
and ``west_keep`` are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - 1 for a read-back request, 0 for a write
   * - [62:36]
     - reserved, ignored
   * - [35:32]
     - register address
   * - [31:0]
     - write data, ignored on a read-back request

Register map
~~~~~~~~~~~~

Boxes (field and core) use the key's field positions: z in [29:22], y in
[21:11] and x in [10:0]. Bits outside a register's listed bits are ignored on
write and read as zero.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Addr
     - Name
     - Bits
     - Reset
     - Description
   * - 0
     - ``OFFSET_ENABLE``
     - [26:0]
     - 0x07FF_FFFF
     - Enable of each kernel offset, by mask bit. A disabled offset sets no mask bit and creates no record.
   * - 1
     - ``FIELD_MIN``
     - [29:0]
     - 0x0000_0000
     - Lowest z, y and x of an output key.
   * - 2
     - ``FIELD_MAX``
     - [29:0]
     - 0x3FFF_FFFF
     - Highest z, y and x of an output key.
   * - 3
     - ``CORE_MIN``
     - [29:0]
     - 0x0000_0000
     - Lowest z, y and x of a record that is sent.
   * - 4
     - ``CORE_MAX``
     - [29:0]
     - 0x3FFF_FFFF
     - Highest z, y and x of a record that is sent.
   * - 5
     - ``Z_RANGE``
     - [15:0]
     - 0x0000_FF00
     - Input z filter, minimum in [7:0] and maximum in [15:8], both inclusive.
   * - 6
     - ``SLOT_BASE``
     - [19:0]
     - 0x0000_0000
     - Writing loads the slot counter with this value at the start of the next tile.
   * - 7
     - ``STATUS``
     - [1:0]
     - 0x0000_0000
     - Read only. Bit 0 ``oversize``, set when a key is discarded because its tile already holds 256 keys. Bit 1 ``wrap`` (revision B only), set when the slot counter wraps. In revision A bit 1 is reserved and reads as zero.
   * - 8 to 15
     - reserved
     -
     -
     - Writes are ignored. Reads return zero.

A minimum above its maximum is legal and leaves no key in bounds for that
field. ``STATUS.oversize`` is sticky and is cleared by the read-back of
``STATUS`` that returns it set. A later discarded key sets it again, also one
of the same tile.

``STATUS.wrap`` (revision B only) is sticky in the same way. It is set when a
record takes slot 1048575 and the counter increments to 0, and it is cleared
by reset and by the read-back of ``STATUS`` that returns it set. A
``SLOT_BASE`` load never sets it, also when it lowers the counter, and an end
record never sets it, because an end record does not increment the counter.
A record that takes slot 1048575 as the first record after a ``SLOT_BASE``
load of 1048575 increments the counter and does set it.

When settings apply
~~~~~~~~~~~~~~~~~~~

A tile starts at its first key beat. Each tile uses the offset enables, field
bounds, core region, z range and slot-base load as they stood when its first
key beat was accepted, and keeps them until its end record has left. A write
therefore applies from the first tile that starts after the write, and a write
inside a tile applies from the next tile.

A write to ``Z_RANGE`` is held pending. Before the next tile's first key beat
is accepted, the block waits until the end record of every earlier tile has
passed the slot assigner, one or two cycles before it shows on the east port,
and then applies the new range. Only the z range costs this drain. A second
write before the next tile replaces the pending value.

In revision B the z-range clip judges a record in the slot assigner, after
the input filter has long finished with the tile. The rule above keeps the
applied range constant until every record of every earlier tile has been
judged, so each tile is clipped with exactly the range that filtered its keys,
whatever ``east_ready`` does. A write inside a tile or between tiles with
records in flight therefore changes neither the filter nor the clip of those
tiles.

Whenever the block holds a beat back (a z-range drain, a tile waiting for a
free slot, a full read-back queue, a loader stall), the two-entry input
buffer, whose ready is registered, can still take up to two more beats before
``west_ready`` falls. Those beats are processed in port order, so the rules in
this document are unaffected.

A write to ``SLOT_BASE`` gives the next tile's first record the written slot.
If that tile sends no record, the counter is still loaded, and its end record
carries the written value. Two writes before the next tile leave the second.

Read-back
~~~~~~~~~

A read-back request returns the register's value as it stood when the request
was accepted, including every earlier write, in a packet with ``east_type`` = 1.
A read-back of ``Z_RANGE`` returns the written value, also while it is
pending and the tiles in flight are still filtered and, in revision B,
clipped with the earlier range.

.. list-table:: East word, ``east_type`` = 1
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - register value
   * - [35:32]
     - register address
   * - [79:36]
     - zero

A read-back packet leaves after the end record of every tile that started
before the request was accepted, and before any record of a tile that starts
after it. Packets leave in request order. A request inside a tile is therefore
answered after that tile's end record. Requests that wait for tiles to end
are held in a queue of four. When the queue is full, a further request waits
on the west port until the oldest queued packet has left.

``STATUS.wrap`` is set when the record that takes slot 1048575 passes the
slot assigner, which is later than the acceptance of the tile's last beat. A
``STATUS`` request accepted while that record is still in flight can return
the flag clear, and the flag then stays set for the next read. To read the
wrap of a given tile, send the request after that tile's end record has been
taken on the east port.

A sender must place at most four read-back requests between the first and the
last key beat of one tile. A fifth would wait for that tile's end record,
which can't come while the tile's remaining beats wait behind the request, so
the west port would stop.

Where requests meet
-------------------

The outcomes below follow from the rules above. Where the order is free, only
the timing at the ports differs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Loader write against reader reads on an SRAM copy
     - Each copy has one port. The loader writes all nine copies in one cycle and wins, except in a cycle where a reader's leaf FIFO is empty and its stream has not ended; that cycle goes to the reads and the loader stalls, which can drop ``west_ready``. No key or record is lost and the order of records is unchanged. The loader only writes a tile slot that no reader owns.
   * - Third tile while two tiles are in flight
     - Each copy holds two tile slots. The next tile's first key beat waits until the oldest tile's end record has passed the slot assigner.
   * - Configuration write against tiles in flight
     - Tiles that have started keep their settings. The write applies from the next tile.
   * - ``Z_RANGE`` write with tiles in flight
     - Held pending. The next tile waits for the earlier tiles to drain, then starts with the new range.
   * - ``SLOT_BASE`` write with tiles in flight
     - Applies to the first tile that starts after the write. Earlier tiles keep counting from the running counter.
   * - Read-back against records on the east port
     - The packet leaves between tiles, as above, never inside a tile's records.
   * - Read-back of a register written by an earlier packet
     - Returns the written value, also for a ``Z_RANGE`` write that is still pending.
   * - Oversized tile (more than 256 keys after the filter)
     - The first 256 keys are processed and the tile ends normally. Later keys of that tile are discarded, and each accepted beat that holds a discarded key sets ``STATUS.oversize``.
   * - Odd key count
     - The last key is processed like any other.
   * - Empty tile, all keys filtered or all records dropped
     - Only the end record is sent. A pending slot-base load still applies.
   * - Output key out of field bounds
     - No mask bit; the offset contributes nothing.
   * - Slot counter reaching 1048575
     - The next record takes slot 0. No flag is raised in revision A. In revision B ``STATUS.wrap`` is set.
   * - ``SLOT_BASE`` load that lowers the counter
     - The tile's first record takes the loaded value. This is not a wrap, and ``STATUS.wrap`` is unchanged.
   * - Tile whose records are all clipped (revision B only)
     - Only the end record is sent, with the slot counter unchanged. A pending slot-base load still applies.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-flop synchronizer on
``core_clk`` and then resets the control state synchronously. In
``scan_mode`` the synchronizer is bypassed.

- ``rst_n`` must stay low for at least 4 ``core_clk`` cycles. This covers the
  two synchronizer stages and the cycle in which the control state is cleared.
- From the third rising edge after ``rst_n`` falls until the third rising edge
  after it rises, the block is in reset. ``west_ready`` and ``east_valid`` are
  low throughout, so no transfer takes place on either port.
- Reset discards every tile in flight, every queued read-back request and any
  pending configuration write. Registers return to their reset values, the
  ``STATUS`` flags are cleared and the slot counter returns to 0. SRAM
  contents are not cleared and are never read before they are written again.
- A beat offered in the first cycle after reset ends waits until
  ``west_ready`` rises, at most three cycles later.

Latency and throughput
----------------------

Tile latency is counted from the edge that accepts a tile's last west beat to
the edge at which its first record first shows on the east port, with no
earlier tile in flight, ``east_ready`` held high and no record of the tile
dropped ahead of the first sent one. It is at most 14 cycles, in both
revisions. In revision B a record removed by the z-range clip counts as
dropped, so a tile whose smallest output key lies one step outside the z range
is not held to this limit. A clipped record costs the slot assigner no cycle,
so it delays the next record exactly as a record dropped by the core region
does.

On the sustained workload of *Output coordinate generator verification*,
section Sustained workload, with ``east_ready`` held high, the block produces
at least 850 merged records, dropped ones included, per 1000 cycles.
