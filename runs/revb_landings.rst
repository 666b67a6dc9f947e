Revision B VIA12 landings
=========================

Release 1.0's revision B route gave every instance on a rerouted net fresh
access points, so its rerouted nets landed on other sites than revision A's.
The sign-off ``frozen`` check listed 87 nets under ``layer/M1``, and
``make revb-landings`` sorts them by kind:

=====================  ==============  ==============
Kind                   Nets            VIA12 changes
=====================  ==============  ==============
New on a spare pin     3               35
Pin changed net        34              182
Other                  50              396
=====================  ==============  ==============

The 50 other nets are design nets and tie nets whose pins keep their net but
whose via moved, such as ``u_slot_assigner.k_valid_reg/QN`` on ``_00005_`` and
the tie net ``spare_049_low``. The check fails on that layout, which shows it
failing on a bad input::

   check: other: 50 nets, 396 vias
   check: FAIL 396 vias that are neither new on a spare pin nor on a pin that changed net

All runs below were made on revision A's final database of the release 1.0
rebuild, with both changes (86 nets to route) and with change 2 alone (23),
on four router threads, except the first two routes with both changes, which
ran on eight.

Every old site as the only access point
---------------------------------------

The first form of ``eco/route.py`` gave every rerouted pin that had a VIA12 in
revision A that site as its only access point, 547 pins with both changes.
The route stopped improving at 39 markers, all on M2, and was stopped after
its eighth iteration::

   [INFO DRT-0199]   Number of violations = 39.
   Viol/Layer          M2
   EOL                  1
   Short                5
   eolKeepOut          33

A spare gate's inputs sit on one tie net, and its VIA12 stand 54 nm apart on
one M2 track (``spare_049_low`` at x 196.263, 196.317, 196.425 um). Once one
input leaves the tie net, its held via and its neighbour's belong to two nets
at a spacing that M2 allows only within one net, so no route can clear them.
The route of change 2 alone, on the same rule, had 142 markers after its first
iteration and was stopped with it.

Old site first for a pin that changes net
-----------------------------------------

A pin that keeps its net still gets its old site alone. A pin that changes
net gets its old site first and the pin's other sites after it. Both routes
converged (316, 8, 2, 0 markers with both changes). With both changes one
untouched net, ``_14412_``, moved its VIA12 on ``_77831_/Y`` by 36 nm, since
the router rips up and reroutes nets beside its new wires and lands them on
any access point. It was the one net beyond the 86 in release 1.0 too.

Cells beside the new routes held too
------------------------------------

Every cell within 2 um of the global route guides of the nets to route (9,792
cells with both changes, 6,598 with change 2 alone) now gets its pins'
revision A VIA12 sites as their only access points. Both routes converged
(307, 3, 3, 0 markers with both changes), and no pin that keeps its net
moves its via.

======================  =====================  =====================  =====================
Figure                  Release 1.0, both      Both changes           Change 2 alone
======================  =====================  =====================  =====================
Nets to route           86                     86                     23
Pins held to old site   none                   30,565                 20,447
Pins offered old first  none                   91                     22
Nets with changed vias  87                     86                     23
Sign-off frozen items   87                     78                     20
New on a spare pin      3 nets, 35 vias        3 nets, 35 vias        1 net, 9 vias
Pin changed net         34 nets, 182 vias      83 nets, 182 vias      22 nets, 44 vias
Other                   50 nets, 396 vias      0                      0
Old pads redrawn        33                     1                      0
Base-layer XOR          0 differences          0 differences          0 differences
======================  =====================  =====================  =====================

``make revb-landings`` counts a via that stays at its site but passes to
another net as a change of both nets. The sign-off check does not, so it
lists 8 nets fewer with both changes and 3 fewer with change 2 alone. The
remaining items are each a VIA12 on a pin that changed net or a new
VIA12 on a spare pin that had none, and their pads lie inside unchanged M1
pins. A spare gate on this base cannot be wired without them, because its
pins are M1 only and carry no M2 stub. The ``frozen`` rows in
``signoff/pending`` therefore start with ``tool:``, and ``make revb-xor``
stands in for them.

Timing moved a little with the new routes. The worst setup path at SS is
still the west input ``west_data[22]`` to ``u_west_if.entry0_in_range[0]_reg``,
with every cell and net delay equal to revision A's. Its port delay counts
from the registers' mean clock arrival, which rose by 0.6 ps with the second
form and by 1.3 ps with the third, so the flow's own timing gave +1.8 and
+1.1 ps against revision A's +2.4 ps. The figures that count are those of the
release run (*Release 1.1*). The routes are the rows ``revb_landing_strict``,
``revb_landing_first``, ``revb_landing_held`` and ``revb_flag_landing_held``
of ``runs/table.csv``.
