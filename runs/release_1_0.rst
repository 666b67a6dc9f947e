Release 1.0
===========

Release 1.0 is revision A, signed off, and revision B, built and checked but
not signed off. Both come from one build folder. ``make signoff
SIGNOFF_ARGS=--record THREADS=4 ROUTE_THREADS=8`` built revision A from a
clean clone at commit f353b71 (*Fourth full sign-off run*). Revision B's
route then changed, so ``make signoff-b SIGNOFF_ARGS=--record THREADS=4`` ran
again in the same folder at commit 330fcae, which leaves every input of
revision A's stages as it was. The views of both revisions were written at
commit 3c4978d (*Hand-off views*). Commit 3c4978d also added the patched
bench with its overlap run and the patched model's unit tests to the own
checks of ``make signoff-b``. Both were run by hand on the same build with
``make revb-bench revb-model-test THREADS=2``, since the sign-off run had
already started.

Verdicts
--------

==========  ==============================  =====================================================
Revision    Run                             Last line
==========  ==============================  =====================================================
A           ``make signoff-a``              ``SIGNOFF PASS ocg: 28 passed``
A           ``signoff run --release``       ``SIGNOFF PASS ocg: 29 passed``
B           ``make signoff-b``              ``SIGNOFF FAIL ocg_revb (not signed off): 28 passed;
                                            failed: frozen``
B           ``signoff run --release``       ``SIGNOFF FAIL ocg_revb (not signed off): 29 passed;
                                            failed: frozen``
==========  ==============================  =====================================================

The own checks of both revisions passed: for revision A the four-state
simulation, throughput at four FIFO entries (927), the plan, spare and Vt
checks and the scan shift; for revision B the base-layer XOR, the gate count
per change, the scan shift, the keep-stage reserve, the four-state
simulation on the patched RTL, the whole patched bench with the overlap run
(13 of 13) and the patched model's 24 unit tests.

Revision B's miss
-----------------

Revision B fails one item of the ``frozen`` check::

   layer/M1 fail 87 changes: _00005_ (VIA12 new at 191.349 42.705), _01294_ (VIA12 new at 173.961 50.301), ...

Every rerouted net gains or moves a VIA12 on an M1 pin. The first five listed
lie on pins of design cells, for example ``u_slot_assigner.k_valid_reg/QN``,
where the reroute lands on another access point than revision A did. The
route holds every VIA12 pad inside its pin and puts back the revision A pads
that it took away, so the streams are equal through M1::

   check: 19/0 M1: 1635256 and 1635324 shapes, 0 differences (11 s)
   check: pass, no difference on 30 layers through M1

The check counts the VIA12 itself as an M1 change. A spare gate's pins are
on M1 and carry no via in revision A, so no rewiring of a spare gate can pass
it. Keeping each touched net's old wiring would take the moved landings away
but not the new ones on the spare pins. Revision A would need an M2 stub on
every spare pin, which its frozen base does not have. The item stands in
``signoff/pending``.

Figures
-------

==============================  ===================  ===================
Figure                          Revision A           Revision B
==============================  ===================  ===================
Setup, SS                       +2.4 ps              +2.4 ps
Hold, FF                        +4.4 ps              +4.4 ps
Port skew, SS                   35.9 ps              35.9 ps
Clock slew, TT                  38.3 ps              38.3 ps
Static IR, VDD / VSS            1.40% / 1.10%        1.40% / 1.10%
Power                           89.2 mW              89.2 mW
Coverage, lines / branches      99.7% / 99.7%        99.7% / 99.7%
Mutants, all / control          29 of 30 / 20 of 20  30 of 30 / 20 of 20
Records per 1000 cycles         930                  930
Tile latency                    13 cycles            13 cycles
Cells added, removed, moved,    not applicable       0, 0, 0, 0
resized
Nets rerouted                   not applicable       87
Keep stage at SS                +90.3 ps             +41.5 ps
Base-layer XOR through M1       not applicable       0 differences
==============================  ===================  ===================

Not run
-------

- No second build at the same thread count was made, and the GDS header
  holds its write time, so the streams of two builds were not compared.
- Revision B with change 2 alone was not built.
