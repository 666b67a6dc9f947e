ECO branches on planted cases
=============================

Two branches of the timing ECO (``make eco``) had never run on the block:
the delay-buffer loop of ``flow/eco/repair.tcl`` for hold endpoints that
repair leaves, and the retry of ``flow/eco/route.tcl`` after a DRT-1231 stop.
Each was given a planted case on a copy of a database of the signed-off run
(commit 1ba2835, *Second full sign-off run*). The loop ran and stays. The
retry was removed before its case was planted. The plant then produced
DRT-1231, and a run that stands for the retry's second pass got past it. The trial scripts are in
``flow/eco/trials/`` and ran with 3 threads. The retry has since run on the
rebuilt base without a plant, as the last section records.

Hold endpoints that repair leaves
---------------------------------

The case is a cut area budget. ``flow/eco/trials/hold.sh`` copies the routed
database to ``build/trials/hold`` and runs the ECO stage's sessions on it with
``FLOW`` set to that folder. In mode func the repair runs under
``flow/eco/trials/hold_budget.tcl``, which adds ``-max_utilization 50`` to the
hold repair (the design is at 58%) and catches its error, so that every hold
endpoint under the 5 ps margin is left to the loop. Shift mode is repaired
as usual, and the route and the four per-corner checks follow::

   bash flow/eco/trials/hold.sh build/flow/route/ocg.odb build/trials/hold

The trial ran on the scripts of commit 672a19e, whose route still held the
retry (its first pass succeeded). A first plant, with ``-max_buffer_percent
0.01``, did not limit the hold repair, which still inserted 63 buffers.

With the area budget the repair stopped at once, and the loop put one
``BUFx2_ASAP7_75t_R`` on each of the 65 endpoints: 43 SI pins (twelve of
them on spare flops), 10 D pins and 12 SRAM pins (address, enable and one
write data pin). Each endpoint came out between +9.1 and +27.0 ps on the
repair's estimate. The legalizer moved the new cells by 35.2 um in
total with every other cell locked, and the route left no DRC marker or
antenna violation.

.. code-block:: text

   eco: hold repair held to 50% utilization
   [INFO RSZ-0046] Found 65 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0050] Max utilization reached.
   eco: hold repair stopped: RSZ-0050
   eco: gen_copy[0].u_sram.u_ram/addr_in[0] hold 21.1 ps after 1 delay buffers
   eco: spare_054_sdfhx1_13/SI hold 15.1 ps after 1 delay buffers
   eco: u_west_if.entry1[65]_reg/D hold 16.0 ps after 1 delay buffers
   eco: 65 delay buffers on 65 endpoints that repair left
   eco: 0 DRC markers and 0 antenna violations after detailed routing

============================  ===========  ===============  ==============
Figure (ps)                   Routed       Trial, after     ECO of
                                           route            1ba2835
============================  ===========  ===============  ==============
Setup, func, SS               -3.7         +5.5             +7.0
Hold, func, SS                -0.8         +16.2            +15.3
Hold, func, FF                -2.8         +5.1             +5.0
Setup, shift, SS              +6055.1      +6056.0          +6054.5
Hold, shift, SS               +4.5         +12.0            +11.1
Hold, shift, FF               +0.6         +4.1             +5.0
============================  ===========  ===============  ==============

The routed figures are the repair session's, with both corners loaded. The
others are the per-corner checks. The loop inserted 65 buffers where the
unlimited repair inserted 63 (78 and 76 changed cells in func), and every
check passed.

Two points were seen. The shift mode's hold at FF came out at +4.1 ps, inside
the 5 ps margin but above zero, so the check passed. Its repair estimate had
been +5.0 ps, and the route of the extra func buffers took the difference.
The plant reached the loop only by catching RSZ-0050. In the flow that error
stops the stage, so the loop serves the case that RSZ-0064 warns of with no
error, which was not produced here. The loop does not check setup before it
adds a buffer, and this case had setup to spare.

DRT-1231 retry
--------------

The retry destroyed the wires of the nets named in a DRT-1231 error and ran
the route again, up to three passes. ``flow/eco/trials/access.sh`` copies the
repaired database (``build/flow/eco/2_shift.odb``) to a trial folder, covers
the A pin of ``hold8667``, a shift-mode hold buffer whose nets are unrouted
there, with M1 and M2 obstructions 10 nm wider than the pin on every side
(``flow/eco/trials/access.tcl``), and runs ``flow/eco/route.tcl``::

   bash flow/eco/trials/access.sh build/trials/access

A first run on one thread, with the route script that still held the retry,
was stopped by hand once pin access had completed. Pin access reported no
pin without an access point, and the retry was removed in commit 32f2247 on
that evidence. A second run on three threads, with the route script of
32f2247, then reached the error in the third pass of detailed routing:

.. code-block:: text

   eco: hold8667/A of net spare_044_sdfhx1_13_scan covered on M1 and M2
   #stdCellPinNoAp        = 0
   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin gen_copy\[7\].u_reader.next_word\[6\]_reg/SI does not have access point
   Error: route.tcl, 16 DRT-1231

The pin lies about 1 um west of the covered one, on net ``_08417_``, a routed
net that the ECO did not change. This is the case the retry was written for,
so the reason given in commit 32f2247 (that the error could not be planted)
is wrong. The retry's parser, run alone on that log against the same
database, picks ``_08417_``, and OpenROAD's ``tee -variable`` keeps the
output of a command that fails, which the parser needs.

The retry's second pass was then run in the same way, on a fresh copy with
the plant and with the wires of ``_08417_`` destroyed before the route::

   ACCESS_UNROUTE=_08417_ bash flow/eco/trials/access.sh build/trials/access2

That route went through every pass without DRT-1231 and ended with one DRC
marker, a short on M2 between the net of the covered pin and the planted
obstruction, which the plant forces. The stage failed on that marker, as it
must:

.. code-block:: text

   violation type: Short
   srcs: obstruction:  obstruction:  net:spare_044_sdfhx1_13_scan
   bbox = (132.4400, 44.8920) - (132.5030, 44.9100) on Layer M2
   eco: 1 DRC markers and 0 antenna violations after detailed routing

So on this case, taking the wires off the named net cleared DRT-1231. The
removed code (``flow/eco/route.tcl`` before commit 32f2247) was not itself run
through a second pass.

The retry on the rebuilt base
-----------------------------

The rebuild after the SRAM clock buffers (commit f485e53 onwards, *Fourth
full sign-off run*) met DRT-1231 without a plant, on a pin of a routed net
that the repair did not touch, the 45-sink scan enable branch ``net6519``::

   [ERROR DRT-1231] Pin u_config.queue_data\[82\]_reg/SE does not have access point

The retry was restored in the same session as the first stop (commit
f485e53): ``net6519`` lost its wires and the route ran again. That second
route went through every iteration with 98 markers (shorts and end-of-line
keep-outs on M2 at x = 3.95 um and on repair nets) that it did not clear, so
a second route in the same session is not usable. From commit aacec35 the
route script writes the net to ``build/flow/eco/unroute.txt`` and stops, and
the make rule starts the route again in a new session, which takes the
wires off the listed nets first, up to three passes. On the same repaired
database the first pass stopped on the same pin, and the second ended with
0 DRC markers and 0 antenna violations::

   eco: DRT-1231 on net net6519, which the next pass routes from scratch
   eco: net6519 routed again from scratch
   eco: 0 DRC markers and 0 antenna violations after detailed routing

That run re-ran the ECO stage from its route step on the repair output of
commit f485e53, whose repair inputs equal those of aacec35.
