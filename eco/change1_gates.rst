Revision B change 1 gate list
=============================

Change 1 clips records whose z lies outside ``Z_RANGE`` in the slot assigner.
The z of the record at the head of the slot assigner's queue (``entry0``, the
root output as it waits for the keep stage) is compared with the applied z
range (``u_config.z_active``) in the cycle before the record enters the keep
register. The result is loaded into a spare flop together with the keep
register and held with it under back-pressure. The flop gates the keep-valid
bit, so a clipped record is never offered on the east port, never advances the
slot counter, and is overwritten by the next record without a stall. The RTL
form of the change is ``eco/change1.patch``.

Logic
-----

The record's z is ``head_key[29:22]``, the minimum is ``z_range[7:0]`` and the
maximum ``z_range[15:8]``. ``z_range`` is a new output of ``ocg_config`` that
carries ``z_active`` as it is, because the existing ``z_range_next`` is the
applied range muxed with a pending write. Each comparison is an 8-bit carry
chain of MAJx2, least significant bit first:

.. math::

   c_{i+1} = \mathrm{MAJ}(z_i, \overline{m_i}, c_i)

With the minimum as m and a carry in of one, the carry out is z >= min. With
the maximum as m and a carry in of zero, the carry out is z > max. Both chains
take the key bit from the same net, so the key, which the core-region compare
also reads, carries one extra branch per bit. The inverted range bits are the
QN nets of the z-range registers.

The record is in range when it is an end entry or both comparisons pass. The
keep register loads on ``pop`` whenever the keep stage is free, also for a
record that fails the core compare, so the in-range register loads on ``pop``
as well:

.. code-block:: text

   in_z_range   = head_end | (z >= min & !(z > max))
   k_in_z_range <= pop ? in_z_range : k_in_z_range
   keep         = k_valid & k_in_z_range

``keep`` replaces ``k_valid`` everywhere it is read (east port valid, keep
stage free, slot counter increment). The slot counter increments on
``keep && record_ready``, so the AND into keep is also the AND into the
increment. The hold term of ``k_valid`` itself also moves to ``keep``, which
is harmless because ``k_valid`` holds only while the stage is not free, and
then ``keep`` is set. End entries are never clipped, because an end entry's
key is zero and would otherwise fail a nonzero minimum.

A clipped record must not use up the tile's first-record flag, or a pending
``SLOT_BASE`` load would be lost when the tile's first record is clipped. The
flag therefore changes only on ``load_keep && in_z_range``. With the clip
added to the reference model, the testbench run ``random`` with seed 2 has
such a tile, and it fails at that tile's end record without the condition.

Gates
-----

SDFHx1 has only a QN output, so every register bit is available inverted on
its QN net and true on the output of the inverter that synthesis placed after
it. The gates below use those existing nets. Where synthesis left no inverter
on a key bit, one more spare INVx1 makes the true bit.

=====  ==========================  ========  ==========================================  ============================
Gate   Function                    Cell      Inputs                                      Output
=====  ==========================  ========  ==========================================  ============================
1      Carry in of one             INVx1     tie-low net of the group                    one
2-9    z >= min, bits 0 to 7       MAJx2     ``head_key[22+i]``, ``z_range[i]``          carry i+1, gate 9 gives
                                             inverted, carry i (one for bit 0)           z >= min
10-17  z > max, bits 0 to 7        MAJx2     ``head_key[22+i]``, ``z_range[8+i]``        carry i+1, gate 17 gives
                                             inverted, carry i (tie-low for bit 0)       z > max
18     z <= max                    INVx1     z > max                                     z <= max
19     z outside                   NAND2x1   z >= min, z <= max                          z outside
20     In range                    NAND2x1   ``head_end`` inverted (``entry0[59]``       ``in_z_range``
                                             QN), z outside
21     Hold term                   NOR2x1    ``k_in_z_range`` inverted, ``pop``          ``k_in_z_range`` and not
                                                                                         ``pop``
22     Hold mux                    AO22x1    ``pop``, ``in_z_range``, hold term on       in-range data
                                             both B inputs
23     In-range register           SDFHx1    D from gate 22, scan and clock pins as      ``k_in_z_range`` inverted
                                             stocked
24     Keep                        NOR2x1    ``k_valid`` inverted (QN),                  ``keep``
                                             ``k_in_z_range`` inverted
25     Keep inverted               INVx1     ``keep``                                    takes every functional
                                                                                         load of ``k_valid`` QN
26     First-record hold           NOR2x1    ``tile_first`` inverted, ``in_z_range``     ``tile_first`` and not
                                                                                         ``in_z_range``
27     First-record data           AO22x1    the flag's D net on A1 and A2, gate 26 on   new D of ``tile_first``
                                             B1 and B2
=====  ==========================  ========  ==========================================  ============================

That is 27 gates against the limit of 30.

Gate 25 takes only the functional loads of ``k_valid`` QN. The flop after
``k_valid`` in its chain must still shift from that QN net, and the shift-mode
hold repair can put a buffer between the two. The script therefore leaves
every buffer or inverter that leads to a scan input on the QN net and moves
only the functional loads behind it. Each change session traces the eight
chains from ``scan_in`` to ``scan_out`` before and after its edit, and stops
if a flop, its place or the polarity in front of it differs.

Gates 26 and 27 give ``D | (tile_first & !in_z_range)`` at the flag's D pin.
This is exact because an end entry is never clipped, so a clipped record would
have loaded zero, and reset still sets the flag through D. The flag's enable
in the current netlist is ``load_keep``, which the core compare drives, so the
clip is added behind the existing next-state logic and not into the enable.

Gates on revision A
-------------------

``eco/change1.py`` applies the change to revision A's routed database. It
finds each net by its function (see *Revision B change 2 gate list*, section
Nets found in revision A): the true key bits, the keep-stage load enable
``pop`` and the register nets. On the database of commit 1ba2835, ``pop`` is
net ``_34693_`` with 11 buffered copies, and every key bit has a true copy, so
no key inverter is needed. The gates come from these groups:

=========  ==========  ===============================================
Gates      Group       Cells
=========  ==========  ===============================================
1, 2, 10   spare_068   ``invx1_10``, ``maj_1`` (min), ``maj_0`` (max)
3, 11      spare_067   ``maj_1``, ``maj_0``
4, 12      spare_078   ``maj_1``, ``maj_0``
5, 13      spare_079   ``maj_1``, ``maj_0``
6, 14      spare_069   ``maj_0``, ``maj_1``
7, 15      spare_050   ``maj_0``, ``maj_1``
8, 16      spare_049   ``maj_1``, ``maj_0``
9, 17      spare_048   ``maj_0``, ``maj_1``
18, 19     spare_048   ``invx1_10``, ``nand2x1_1``
20         spare_049   ``nand2x1_1``
21 to 25   spare_048   ``nor2x1_3``, ``ao22x1_12``, ``sdfhx1_13``,
                       ``nor2x1_2``, ``invx1_8``
26, 27     spare_035   ``nor2x1_3``, ``ao22x1_12``
=========  ==========  ===============================================

The in-range register ``spare_048_sdfhx1_13`` holds
``u_slot_assigner.k_in_z_range`` of the patched RTL. The script records the
pair, so that the equivalence check can match them by name.

Spare groups
------------

Every group holds two NAND2, two NOR2, two AOI21, one AOI22, one AOI222, three
INV, one BUF, one AO22, one SDFHx1 and a tie-low cell. The groups within
20 um of the slot assigner also hold two MAJx2 each.

=========  =====  =============  =========================
Cell       Gates  Per group      Groups needed
=========  =====  =============  =========================
MAJx2      16     2              8
INVx1      3      3              1
NAND2x1    2      2              1
NOR2x1     3      2              2
AO22x1     2      1              2
SDFHx1     1      1              1
=========  =====  =============  =========================

The MAJx2 cells set the count, so the change needs 8 groups, and the other
gates fit in two of them. On the routed database of commit 1ba2835 the
change takes 27 gates from 9 groups, the ninth (spare_035) for the
first-record gates beside ``tile_first``.

Differences from the specification's table
------------------------------------------

The *Output coordinate generator specification*, section Revision B, counts
25 gates. This list has 27. The end-entry pass and the carry polarity take
four gates instead of two (gates 1, 18, 19 and 20). The hold mux uses a NOR2
on the register's own QN instead of an inverter, so it needs no inverted
``pop``. One AND serves both keep and the increment, which saves two gates,
and gates 26 and 27 are new.

The specification expects two groups with eight MAJx2 each, so that each chain
lies within one group. The placement flow stocks two MAJx2 in each group near
the slot assigner instead, so each chain crosses 8 groups, about 12 um apart.
