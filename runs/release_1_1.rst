Release 1.1
===========

Release 1.1 is revision A, signed off, and revision B in the two
configurations that the next stepping can take, change 2 alone (flag) and both
changes, each built and checked but open on one row. All three come from one
uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=4
ROUTE_THREADS=8`` in a clean clone at commit f9eed04. It rebuilt revision A
from synthesis, then ran revision A's own checks and sign-off beside both
revision B configurations, each with its own checks, and wrote the views of
all three. It started at 03:18, its sign-off runs ended at 05:27, and it
exited with status 0 after 146 minutes.

Verdicts
--------

=============  ============================  ==========================================================
Revision       Run                           Last line
=============  ============================  ==========================================================
A              ``make signoff``              ``SIGNOFF PASS ocg: 27 passed; not applicable: lock,
                                             frozen, antenna, rebuilt, levels, faults, record``
B, flag        ``make signoff``              ``SIGNOFF OPEN ocg_revb_flag (not signed off): 27 passed;
                                             open: frozen; not applicable: lock, antenna, rebuilt,
                                             levels, faults, record``
B, both        ``make signoff``              ``SIGNOFF OPEN ocg_revb (not signed off): 27 passed;
                                             open: frozen; not applicable: lock, antenna, rebuilt,
                                             levels, faults, record``
A              ``signoff run --release``     ``SIGNOFF PASS ocg: 29 passed; not applicable: frozen,
                                             antenna, rebuilt, levels, faults``
B, flag        ``signoff run --release``     ``SIGNOFF FAIL ocg_revb_flag (not signed off): 29 passed;
                                             failed: frozen; not applicable: antenna, rebuilt, levels,
                                             faults``
B, both        ``signoff run --release``     ``SIGNOFF FAIL ocg_revb (not signed off): 29 passed; failed:
                                             frozen; not applicable: antenna, rebuilt, levels, faults``
=============  ============================  ==========================================================

The clone stood outside the workspace, where no lock folder lay beside it, so
the ``lock`` check of ``make signoff`` had nothing to compare. Before the
``--release`` runs a link to the lock folder was placed beside the clone, and
each of them compared the lock. The ``--release`` runs wrote to
``build/release`` and changed no file of the build. A release run allows no
open row, so both revision B configurations fail it on the frozen rows.

Every own check passed: for revision A the four-state simulation, throughput
at four FIFO entries (927), the plan, spare and Vt checks and the scan shift;
for each revision B configuration the base-layer XOR, the VIA12 landings, the
gate count per change, the scan shift, the keep-stage reserve, the four-state
simulation on the patched RTL, the whole patched bench (13 runs with both
changes, the overlap run among them, and 12 with change 2 alone) and the
patched model's unit tests (24 and 21). ``make views`` wrote and checked the
views of all three.

Revision A repeats release 1.0: setup +2.4 ps, hold +4.4 ps, port skew
35.9 ps, clock slew 38.3 ps, and the ECO route again needed two passes after
DRT-1231.

The frozen M1 rows
------------------

Both revision B runs fail one item of ``frozen``::

   fail layer/M1: 78 changes: _00005_ (VIA12 gone from 191.187 42.507), _01294_ (VIA12 new at 219.078 45.243), ...
   fail layer/M1: 20 changes: _19386_ (VIA12 new at 138.051 57.429), _32515_ (VIA12 new at 196.155 45.171), ...

``make revb-landings`` sorts every changed VIA12 by kind::

   check: 86 nets change their M1 vias, 217 vias gained or lost, see build/revb/checks/landings.txt
   check: 78 of them have a VIA12 at a site where the other layout has none, the others only pass vias between nets at the same sites
   check: new on a spare pin: 3 nets, 35 vias
   check: pin changed net: 83 nets, 182 vias
   check: other: 0 nets, 0 vias

   check: 23 nets change their M1 vias, 53 vias gained or lost, see build/revb_flag/checks/landings.txt
   check: 20 of them have a VIA12 at a site where the other layout has none, the others only pass vias between nets at the same sites
   check: new on a spare pin: 1 nets, 9 vias
   check: pin changed net: 22 nets, 44 vias
   check: other: 0 nets, 0 vias

No other kind remains, and the base-layer XOR finds no difference on the 30
layers through M1 in either configuration. The rows in ``signoff/pending``
therefore start with ``tool:``, and ``make revb-xor`` stands in for them
(*Revision B VIA12 landings*).

Margins
-------

Setup is at SS and hold at FF, from the sign-off ``slack`` check. The other
rows come from ``make revb-timing`` with the routed ECO wires, in the
reports ``build/revb*/flow/timing/reserve_*.txt`` and their ``.paths``.

=====================================  ===========  ===========  ===========
Figure                                 Revision A   B, flag      B, both
=====================================  ===========  ===========  ===========
Setup, func, SS                        +2.4 ps      +2.3 ps      +1.1 ps
Setup, shift, SS                       +6027.2 ps   +6027.1 ps   +6024.8 ps
Hold, func, FF                         +4.4 ps      +4.5 ps      +4.4 ps
Hold, shift, FF                        +4.4 ps      +4.5 ps      +4.4 ps
Keep stage, SS                         +90.3 ps     +90.0 ps     +38.1 ps
Slot counter, SS                       +188.6 ps    +184.3 ps    +184.3 ps
Wrap flag register, setup at SS        none         +9.6 ps      +7.9 ps
Wrap flag register, hold at FF         none         +69.7 ps     +69.9 ps
In-range register, setup at SS         none         none         +61.8 ps
In-range register, hold at FF          none         none         +54.3 ps
Touched nets, setup at SS              see below    +9.6 ps      +7.9 ps
Touched nets, hold at FF               see below    +41.6 ps     +20.5 ps
=====================================  ===========  ===========  ===========

In revision A the nets that the changes touch had +66.8 ps of setup at SS in
both configurations, and +18.7 ps (flag) and +10.4 ps (both) of hold at FF.

With change 2 alone the keep stage has 90.0 ps against revision A's 90.3 ps.
Change 2 touches no net of that path
(``u_root.gen_fifo_a.entry0[22]_reg`` to ``u_slot_assigner.entry0[31]_reg``),
and every cell and net delay on it is equal. The whole 0.3 ps is the clock
arrival at the launch flop, 432.2 ps in revision A and 432.5 ps here, which the
rerouted wires beside the clock tree's wires change. The slot counter loses
4.3 ps in both configurations, since change 2 loads ``slot[19]`` and
``slot_plus[19]``.

Setup at SS falls in the configuration with both changes to +1.1 ps, on the
same west input path as in revision A with the same cell and net delays. Its
port delay counts from the registers' mean clock arrival, which rose from
420.2 to 421.5 ps.

Against release 1.0
-------------------

======================================  ==========================  ===============  ===============
Figure                                  Release 1.0, both           1.1, flag        1.1, both
======================================  ==========================  ===============  ===============
Sign-off verdict                        FAIL (before the row was    OPEN, frozen     OPEN, frozen
                                        listed), 28 passed
``frozen`` items on M1                  87                          20               78
``nets_rerouted``                       87                          23               87
Landings of another kind                50 nets, 396 vias           0                0
Setup at SS                             +2.4 ps                     +2.3 ps          +1.1 ps
Hold at FF                              +4.4 ps                     +4.5 ps          +4.4 ps
Keep stage at SS                        +41.5 ps                    +90.0 ps         +38.1 ps
Wrap flag register at SS                +19.9 ps                    +9.6 ps          +7.9 ps
Spare gates                             37                          10               37
Mutants, all                            30 of 30                    29 of 30         30 of 30
======================================  ==========================  ===============  ===============

``nets_rerouted`` is the sign-off check's figure. With both changes it is
86 nets of the changes and one untouched net that the router rerouted, in
both releases. In release 1.0 that net was ``_14412_``, whose VIA12 moved.
In release 1.1 ``_14412_`` keeps its via, and the router reroutes
``_01945_`` instead, whose vias all stay in place.

Not run or open
---------------

- The ``frozen`` row of each revision B configuration is open, as above.
- The mutant that survives in the flag configuration is revision A's
  ``u_loader.load_slot`` mutant, argued to change no output; only the
  ``clip`` run of change 1 catches it.
- Revision A was built a second time at the same thread counts as release
  1.0 and gave equal sign-off figures, but the GDS header holds its write
  time, and the two streams were not compared by XOR. Revision A's GDS of
  this run has SHA-256
  ``5103456b96287632dada2599d7ad08cfffb5bb0a844de9eb01e70ad45da2d006``.
- Revision B's development builds at the same thread counts gave the same
  timing and landing figures (*Revision B VIA12 landings*); their streams
  were not compared with these.
