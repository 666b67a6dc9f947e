Release 1.2
===========

Release 1.2 adds ``ocg_compact``, revision A's netlist on a die of
193.536 x 114.480 um (22,155.7 um2), to revision A and both revision B
configurations. All four come from one uninterrupted ``make signoff
SIGNOFF_ARGS=--record THREADS=4 ROUTE_THREADS=8`` in a clean clone at commit
4131a21 that stood beside the lock folder, so every run compared the lock. It
built revision A and the derivative from synthesis side by side, ran every
own check, took the sign-off runs one at a time on a lock (so each
``--record`` write to ``runs/signoff.csv`` was made alone) and wrote the views
of all four. It exited with status 0 after 145 minutes.

=============  ==========================================================================
Level          Last line of ``make signoff``
=============  ==========================================================================
A              ``SIGNOFF PASS ocg: 28 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults, record``
Compact        ``SIGNOFF PASS ocg_compact: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record``
B, flag        ``SIGNOFF OPEN ocg_revb_flag (not signed off): 28 passed; open: frozen``
B, both        ``SIGNOFF OPEN ocg_revb (not signed off): 28 passed; open: frozen``
=============  ==========================================================================

A first attempt at commit b49f7d5 was stopped after its derivative failed the
``electrical`` check on one pin (``place4786/A``, 337 ps of slew at SS against
320 ps). The derivative's second slew repair at global route now keeps a
margin of 20%, and the run above passed.

``signoff run --release`` was not run on this build before the session
ended, so the release bars are unchecked for release 1.2.

Against release 1.1 and revision A
----------------------------------

Revision A and both revision B configurations repeat release 1.1's verdicts
and figures (setup +2.4, +2.3 and +1.1 ps at SS, hold +4.4 ps at FF); they
now pass 28 checks, one more than in release 1.1, because the lock was
compared.

=============================  ======================  ======================
Figure                         Revision A              ``ocg_compact``
=============================  ======================  ======================
Die, core (um2)                26,112.4, 24,651.2      22,156.0, 20,844.0
Utilization, planned           52.0%                   61.5%
Utilization, final (sign-off)  58.1%                   68.5% (first attempt)
Std-cell density outside the   43.1%                   54.1% (first attempt)
macros, final
Channels A to E, final         42.1 to 44.0%           50.7 to 54.0%
Cells, buffers (clock, hold)   54,953, 7,595 (1,804,   54,563, 7,207 (1,760,
                               2,453)                  2,360), first attempt
Global-route wire length       465,531 um              440,354 um
Band, hottest window M2, M3    89.3%, 79.2%            92.5%, 78.4% (trials)
Setup func SS, hold func FF    +2.4, +4.4 ps           +10.2, +5.1 ps
Setup shift SS, hold shift FF  +6,027.2, +4.4 ps       +6,087.7, +4.7 ps
West path at SS, final         +1.9 ps                 +16.4 ps (dev build)
West leaves against the mean   +18.7 to +35.9 ps       +19.8 to +32.6 ps
Power                          89.2 mW                 89.1 mW (first attempt)
IR drop VDD, VSS               1.40%, 1.10%            1.72%, 1.17% (first
                                                       attempt, worst phase)
Clock slew at TT               38.3 ps                 51.1 ps (first attempt)
Port-register skew at SS       35.9 ps                 41.6 ps
Spare groups, reach            115, 20 um              112, 12.0 um
Chains                         1,099 to 1,100          1,099 to 1,100
DRC                            0                       0
=============================  ======================  ======================

Figures marked "first attempt" come from the derivative's build at b49f7d5,
which differs from this one only by the slew margin at global route, and
were not read again from this build before the session ended. Setup, hold,
port skew and the verdicts are this run's.
