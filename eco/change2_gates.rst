Revision B change 2 gate list
=============================

Change 2 adds the wrap flag, bit 1 of ``STATUS``. The flag is set when the
slot assigner takes the slot counter from 1048575 to 0 on an increment, and it
is cleared like ``oversize_flag`` by any accepted read of ``ADDRESS_STATUS``.
A set in the same cycle wins over the clear, and reset clears the flag. A
``SLOT_BASE`` load that lowers the counter is not a wrap. The flag is held in
one spare flop beside the slot assigner, and the read-back value carries it
to the queue of ``ocg_config``. The RTL form of the change is
``eco/change2.patch``.

Logic
-----

The RTL detects the wrap from nets that the netlist of revision A already
has, so that the gates and the RTL have the same next-state function:

.. code-block:: text

   slot_wrap      = fire & !k_end & slot[19] & !slot_plus[19]
   wrap_flag      <= !reset & (slot_wrap | (wrap_flag & !status_read))
   read_value[1]  = read_value_a[1] | (wrap_flag & address == ADDRESS_STATUS)

``slot_plus`` is always ``slot + 1``, so the first line is exactly an increment
from 1048575 to 0, and an end record, which loads the counter with ``slot``,
never sets it. ``fire`` is the keep-valid bit (the ``keep`` of change 1 when
that change is in) and ``record_ready``. ``status_read`` is the accepted read
of ``ADDRESS_STATUS`` that clears ``oversize_flag``. ``read_value_a[1]`` is bit
1 of the addressed register in revision A.

The status read arrives late in the cycle (about 640 ps after the launching
edge at SS). Only the flag-kept gate, placed beside its driver, reads it. A
first cut also used it in place of the address decode for the read-back,
which the queue allows because it takes ``read_value`` only on an accepted
read, but the long branches slowed the read-back queue by 47 ps (*Routed
trial of revision B*).

Nets found in revision A
------------------------

``eco/change2.py`` finds every net by its function. It simulates the netlist
on random values of the flops and ports, computes each signal below from the
register bits by the RTL, and takes the net whose values match. Where only
the inverse exists, the script adds a spare inverter. On the database of
commit 1ba2835 every signal exists in true form:

=====================  ===================================  ===============
Signal                 Function from registers              Net at 1ba2835
=====================  ===================================  ===============
``fire``               keep-valid and ``record_ready``      ``net4459``
``k_end`` inverted     QN of ``u_slot_assigner.k_end_reg``  ``_01698_``
``slot[19]``           ``k_load ? k_base : counter``        ``_30059_``
``slot_plus[19]``      ``k_load ? k_base_plus :             ``_48509_``
                       counter_plus``
``status_read``        accepted read at address 7           ``_48901_``
address 0, 1           ``u_west_if.entry0[32]``, ``[33]``   ``net5061``,
                                                            ``net5940``
address 2 and not 3    from ``entry0[34]``, ``[35]``,       ``_19386_``
                       inverted
``reset``              synchronizer output, bypassed in     ``net5918``
                       scan mode
``read_value_a[1]``    register bit 1 by address            ``_44570_``
=====================  ===================================  ===============

``read_value_a[1]`` is taken where it is made, on the net whose driver reads
no other copy of it. Its two loads (an AO21 and the inverter that feeds the
other queue entries) move to the new read-back net, so every reader sees the
flag.

Gates
-----

=====  ==========================  ========  ==============================  ==========
Gate   Function                    Cell      Inputs, output                  Group
=====  ==========================  ========  ==============================  ==========
1      Fire and not end, inverted  NAND2x1   ``fire``, ``k_end`` inverted;   spare_048
                                             a
2      Slot plus bit 19 low        NOR2x1    a, ``slot_plus[19]``; b         spare_035
3      Wrap flag register          SDFHx1    D from gate 6, scan and clock   spare_035
                                             pins as stocked; ``wrap_flag``
                                             inverted on QN
4      Flag kept                   NOR2x1    QN of gate 3, ``status_read``;  spare_063
                                             kept
5      Set or kept, inverted       AOI21x1   b and ``slot[19]``, kept;       spare_035
                                             next state inverted
6      Reset                       NOR2x1    gate 5, ``reset``; D of gate 3  spare_036
7      Address 0 and 1, inverted   NAND2x1   address 0, address 1; c         spare_063
8      Status address              NOR2x1    c, address 2 and not 3          spare_063
                                             inverted; address 7
9      Flag true                   INVx1     QN of gate 3; ``wrap_flag``     spare_063
10     Read-back bit 1             AO22x1    ``wrap_flag`` and address 7,    spare_063
                                             ``read_value_a[1]`` twice; new
                                             ``read_value`` bit 1
=====  ==========================  ========  ==============================  ==========

That is 10 gates from 4 groups against the limit of 30. Gates 1 to 3, 5 and
6 stand beside the slot counter (x = 185 to 198 um, y = 33 to 45 um). Gates
4 and 7 to 10 stand beside the read-back mux at (138 to 142, 57) um, so only
``wrap_flag`` and the kept term cross between the two places. The spare flop
keeps its scan input and enable, so the scan chains are unchanged.

With change 1 in, gate 1 takes ``spare_048_nand2x1_0``, which change 1 leaves
free. With change 2 alone the script picks the nearest free cells and the
groups can differ. The figures above come from the run after change 1 on the
database of commit 1ba2835.

Equivalence
-----------

The spare flop has another name than ``u_config.wrap_flag_reg``, and until
the counter wraps it holds 0 like every unused spare. The equivalence check
cannot pair the two by behaviour, so ``eco/change2.py`` records the pair and
``eco/spare_names.py`` writes the synthesized netlist of the patched RTL with
the register renamed to its spare flop (``build/revb/synth/ocg_spares.v``).
The same is done for ``u_slot_assigner.k_in_z_range_reg`` of change 1.
