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
the inverse exists, the script adds a spare inverter.

=====================  ===================================
Signal                 Function from registers
=====================  ===================================
``fire``               keep-valid and ``record_ready``
``k_end`` inverted     QN of ``u_slot_assigner.k_end_reg``
``slot[19]``           ``k_load ? k_base : counter``
``slot_plus[19]``      ``k_load ? k_base_plus :
                       counter_plus``
``status_read``        accepted read at address 7
address 0, 1           ``u_west_if.entry0[32]``, ``[33]``
address 2 and not 3    from ``entry0[34]``, ``[35]``,
                       inverted
``reset``              synchronizer output, bypassed in
                       scan mode
``read_value_a[1]``    register bit 1 by address
=====================  ===================================

``read_value_a[1]`` is taken where it is made, on the net whose driver reads
no other copy of it, and its loads move to the new read-back net, so every
reader sees the flag. The base of the first-entry RTL makes it in inverted
form (``eco: read-back bit 1 is made inverted on _43393_ with 4 loads``), so
the flag enters it through an inverter and an AOI21 on that net, where a base
that makes it in true form takes one AO22.

Gates
-----

=====  ==========================  ========  ==============================  ==========
Gate   Function                    Cell      Inputs, output                  Group
=====  ==========================  ========  ==============================  ==========
1      Slot plus bit 19            INVx1     ``slot_plus[19]`` inverted; a   spare_030
2      Fire and not end, inverted  NAND2x1   ``fire``, ``k_end`` inverted;   spare_030
                                             b
3      Slot plus bit 19 low        NOR2x1    b, a; c                         spare_030
4      Wrap flag register          SDFHx1    D from gate 7, scan and clock   spare_030
                                             pins as stocked; ``wrap_flag``
                                             inverted on QN
5      Flag kept                   NOR2x1    QN of gate 4, ``status_read``;  spare_055
                                             kept
6      Set or kept, inverted       AOI21x1   c and ``slot[19]``, kept;       spare_030
                                             next state inverted
7      Reset                       NOR2x1    gate 6, ``reset``; D of gate 4  spare_030
8      Address 0 and 1, inverted   NAND2x1   address 0, address 1; d         spare_055
9      Status address              NOR2x1    d, address 2 and not 3          spare_055
                                             inverted; address 7
10     Flag true                   INVx1     QN of gate 4; ``wrap_flag``     spare_055
11     Read-back bit 1 true        INVx1     ``read_value_a[1]`` inverted;   spare_055
                                             ``read_value_a[1]``
12     Read-back bit 1, inverted   AOI21x1   ``wrap_flag`` and address 7,    spare_055
                                             gate 11; new ``read_value``
                                             bit 1 inverted
=====  ==========================  ========  ==============================  ==========

That is 12 gates from 2 groups against the limit of 30, with change 2 alone
and after change 1 alike (``make revb`` on the development build of commit
7309a59). Gates 1 to 4, 6 and 7 stand beside the slot counter (x = 193 to 197
um, y = 32.5 to 33 um). Gates 5 and 8 to 12 stand beside the read-back mux
at (145 to 147, 57) um, so only ``wrap_flag`` and the kept term cross between
the two places. The spare flop keeps its scan input and enable, so the scan
chains are unchanged.

Equivalence
-----------

The spare flop has another name than ``u_config.wrap_flag_reg``, and until
the counter wraps it holds 0 like every unused spare. The equivalence check
cannot pair the two by behaviour, so ``eco/change2.py`` records the pair and
``eco/spare_names.py`` writes the synthesized netlist of the patched RTL with
the register renamed to its spare flop (``build/revb/synth/ocg_spares.v``).
The same is done for ``u_slot_assigner.k_in_z_range_reg`` of change 1.
