Release 1.5
===========

Release 1.5 adds ``ocg_ram32``, the full instance on eighteen
``fakeram7_256x32`` macros, to revision A, both revision B configurations,
``ocg_compact``, ``ocg_lp`` and ``ocg_fast``. All seven come from one
uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=4
ROUTE_THREADS=8`` in a clean clone at commit bf761a0 that stood beside the
lock folder, so every run compared the lock. It synthesized revision A and
the four derivatives, laid them out side by side with at most three
detailed routes at once, ran every own check, took the sign-off runs one at
a time on a lock and wrote the views of all seven.

The run started at 22:10:48 on 2026-12-25 and ended at 01:47:18 on
2026-12-26, after 217 minutes, with make's status 2: its recipe exited with
status 1, because one own check failed (below). Nothing paused or stopped
it. While it wrote the views, the release runs (from 01:00) and the figure
scripts of revision A and ``ocg_fast`` (01:28 to 01:31 and 01:43 to 01:47)
read the levels that it had finished. They are records beside the release,
not part of it; they wrote only into ``build/release``, ``build/figures``
and the levels' ``checks`` folders, which no stage or view reads, and every
view equals release 1.4's, or ``ocg_ram32``'s first build's, byte for byte
but for the SPEF date line (below).

=============  ==========================================================================
Level          Last line of ``make signoff``
=============  ==========================================================================
A              ``SIGNOFF PASS ocg: 28 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults, record``
Compact        ``SIGNOFF PASS ocg_compact: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record``
Low power      ``SIGNOFF PASS ocg_lp: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record``
Speed grade    ``SIGNOFF PASS ocg_fast: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record``
256x32         ``SIGNOFF PASS ocg_ram32: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record``
B, flag        ``SIGNOFF OPEN ocg_revb_flag (not signed off): 28 passed; open: frozen;
               not applicable: antenna, rebuilt, levels, faults, record``
B, both        ``SIGNOFF OPEN ocg_revb (not signed off): 28 passed; open: frozen; not
               applicable: antenna, rebuilt, levels, faults, record``
=============  ==========================================================================

What failed
-----------

One own check failed, as expected from the derivative's trials: ``make
plan-check`` in ``ocg_ram32``'s tree (run by ``make signoff-ram32`` on the
final database) failed on all nine reader items, so ``signoff-ram32`` ended
with an error and ``make signoff`` with status 1::

   check: FAIL reader 0: 45.4% of its 254 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 1: 44.4% of its 249 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 2: 56.6% of its 254 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 3: 59.1% of its 250 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 4: 46.2% of its 245 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 5: 49.6% of its 250 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 6: 37.4% of its 254 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 7: 19.9% of its 249 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 8: 0.0% of its 254 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL, 9 items

The readers lie east of their channels rather than in them and at their
mouths, as the plan asks (*Trials of the 256x32-memory derivative*). The
target runs with ``-k``, so the derivative's other own checks and its
sign-off run went on, and ``make signoff`` still wrote every level's views
before it returned the failure.

The rest of the derivative's own checks passed: four-state, throughput (927
records per 1000 cycles at depth 4), configuration hold, spare, Vt and scan
shift, and the west check (+48.4 ps at placement with ideal clocks, at least
15; west port registers +13.0 to +21.2 ps after the mean at SS). Every other
level's own checks passed. Every layout stage of ``ocg_ram32`` printed the
slack, hold, overflow and DRC figures of its two earlier builds, and its
final stage the design area of 14,292 um2 that both had written into their
summaries (``runs/table.csv``, rows ``release_1_5_ram32``; the final row of
trial 1 holds 14,151 um2, which does not match those summaries and was not
traced). The stages of ``ocg_fast`` printed the figures of release 1.4 (rows
``release_1_4_fast``).

Memory
------

A script outside the repository read ``free -m`` and the five largest
processes every 30 s. The least available memory was 3.5 GB (44.8 GB used
of 47, 0.6 GB free) at 23:41:58, while three detailed routes held 10.3, 10.2
and 9.6 GB, the low-power derivative's sign-off run 4.7 GB and an ECO stage
4.6 GB. From 00:16, three detailed routes at once (the route slots) were the
most that ran. Release 1.4 had fallen to 3.4 GB with four layouts and no
slots, so the slots held the peak about where it was with one level more,
with little room: an eighth level, or a sign-off run beside three routes,
would need two route slots (``SIGNOFF_ROUTE_SLOTS=2``).

Views
-----

``make views``, ``make views-fast`` and ``make views-ram32`` wrote the
views of all seven configurations (GDS, LEF, Liberty at SS and FF, netlists,
SPEF and SDC by mode), from 00:51 to 01:47, and every check of the views
passed. Compared by hand with ``cmp`` and ``diff``, the Liberty views, LEF,
netlists and SDC of the six earlier configurations are byte for byte those
of release 1.4's build, and ``ocg_ram32``'s those of its first build; the
SPEF files differ only in their ``*DATE`` line.

The checks of ``ocg_ram32``'s views timed the block as a black box against
revision A's port budgets at SS: the west inputs keep 105.6 ps of budget
slack in setup, ``east_ready`` 110.1 ps, ``west_ready`` 384.0 ps and the
east outputs 216.4 ps, and at FF the least hold budget slack is 32.5 ps, on
the west inputs. Timed flat on its views, the block reads +10.9 ps of setup
at SS and +5.1 ps of hold at FF in ``func``, as sign-off does. The speed
grade's views read as in release 1.4: at SS the west inputs keep 85.6 ps of
budget slack in setup against its 800 ps budgets, the east outputs 149.1 ps
and ``west_ready`` 302.4 ps, and flat timing gives +1.5 ps of setup at SS
and +5.0 ps of hold at FF.

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 4 --out build/release/LEVEL``
ran on this build, three levels at a time, from 01:00 to 02:05 on
2026-12-26, the first six while ``make signoff`` was still writing views.
Each run compared the lock and read ``runs/signoff.csv`` as the release had
recorded it, so ``record`` counts and each level has 29 checks. The last
lines:

=============  ==========================================================================
Level          Last line of ``signoff run --release``
=============  ==========================================================================
A              ``SIGNOFF PASS ocg: 29 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults``
Compact        ``SIGNOFF PASS ocg_compact: 29 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults``
Low power      ``SIGNOFF PASS ocg_lp: 29 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults``
Speed grade    ``SIGNOFF PASS ocg_fast: 29 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults``
256x32         ``SIGNOFF PASS ocg_ram32: 29 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults``
B, flag        ``SIGNOFF FAIL ocg_revb_flag (not signed off): 29 passed; failed: frozen;
               not applicable: antenna, rebuilt, levels, faults``
B, both        ``SIGNOFF FAIL ocg_revb (not signed off): 29 passed; failed: frozen; not
               applicable: antenna, rebuilt, levels, faults``
=============  ==========================================================================

A release run allows no open row, so both revision B configurations fail on
the ``frozen`` check's ``layer/M1`` item, which their ``tool:`` rows in
``signoff/pending`` hold open in ``make signoff``, as in release 1.4.

Against release 1.4
-------------------

Every figure that the runs recorded was written again with the same value:
after the run, ``runs/signoff.csv`` in the clone had no difference from
the committed file, in all 105 rows (fifteen for each of the seven
configurations, ``ocg_ram32``'s recorded from its first build at the stage
inputs of commit ee3e9fd). So the six configurations of release 1.4 repeat
its verdicts and recorded figures, and ``ocg_ram32`` repeats its first
build's. Revision B's ``frozen`` item counts 78 VIA12 changes with both
changes and 20 in the flag configuration with signoff 1.6d, as in releases
1.3 and 1.4, and ``make revb-landings`` lists 86 and 23 nets, so the
``tool:`` rows stand (*Revision B VIA12 landings*).

=================================  ==================  ==================  ==================  ==================
Figure, release 1.4 and 1.5        Revision A          ``ocg_compact``     ``ocg_lp``          ``ocg_fast``
=================================  ==================  ==================  ==================  ==================
Setup func SS, hold func FF        +2.4, +4.4 ps       +10.2, +5.1 ps      +4.8, +5.0 ps       +1.5, +5.0 ps
Power on the workload              89.23 mW            89.05 mW            57.95 mW            100.34 mW
Wire length                        368,383 um          345,408 um          315,116 um          375,217 um
=================================  ==================  ==================  ==================  ==================

Comparison figures
------------------

Once each level was finished, ``flow/check/figures.sh`` (``make
figures-a``, ``make figures-fast`` and ``make figures-ram32``, added at
commit 96dd100, which changes no stage input) read the comparison figures of
revision A, ``ocg_fast`` and ``ocg_ram32`` on this build, each into one log:
cell and buffer counts and density by region, Vt mix, spare groups, the
band at global route by layer, the west margin, the write bus by region,
the worst routed path of each class at SS with the sign-off parasitics, the
clock insertion, the power breakdown and the endpoint histogram. The script
calls the committed checks that the earlier records name, and was run from
the clone with the script of commit 96dd100.

Every figure that it printed equals the figure in the tables of *Release
1.4* (revision A and ``ocg_fast``) and of *Trials of the 256x32-memory
derivative* (``ocg_ram32``), line for line where the earlier build's log
was at hand. Revision A's routed classes, which earlier records took from
release 1.3's build, read the same on this build (west compare -2.7 ps,
SRAM read +8.7 ps, leaf heads to level 2 +34.1 ps and so on). So the
README's tables now name this build for all three. The figures of
``ocg_ram32`` against revision A, with the command behind each row, stand
in *Trials of the 256x32-memory derivative*; the main ones:

====================================  ==========================  ==========================
Figure, release 1.5's build           Revision A                  ``ocg_ram32``
====================================  ==========================  ==========================
Setup, func, SS / TT / FF             +2.4 / +164.8 / +231.7 ps   +10.9 / +169.8 / +236.6 ps
Hold, func and shift, FF              +4.4 / +4.4 ps              +5.1 / +5.1 ps
Worst path, routed classes            west compare -2.7 ps        leaf heads to level 2
                                      (session)                   +10.9 ps
West inputs, placed, ideal clocks     not run on revision A       +48.4 ps (at least 15)
West port registers after the mean    not run on revision A       +13.0 to +21.2 ps at SS
Port registers from the mean, SS      35.9 ps                     21.2 ps
Clock slew at TT                      38.3 ps                     56.0 ps (limit 60)
Insertion at SS                       352.1 to 480.9 ps           324.2 to 456.0 ps
Cells final; clock, hold buffers      54,953; 1,804, 2,453        53,911; 1,830, 939
Vt by cells, RVT/LVT/SLVT             79.9/19.6/0.5%              79.4/20.2/0.4%
Power: total, macros, rest            89.23, 63.01, 26.22 mW      152.39, 125.88, 26.51 mW
Leakage at TT                         1.195 mW                    2.354 mW
Band at global route, M2 / M3 / M6    89.3 / 79.2 / 86.8%         88.0 / 76.5 / 90.0%
Write bus guides in the band          not a class                 16.6% of 36,011 um
Spare groups, area, farthest cell     115, 2.52%, 14.2 um         110, 2.45%, 11.7 um
Endpoints under 20 ps at SS; median   16; 501.5 ps                15; 479.8 ps
====================================  ==========================  ==========================

Not met, not checked
--------------------

- ``ocg_ram32``'s readers do not lie in their channels and at their mouths:
  the plan check fails on all nine (0 to 59% against 90%), so ``make
  signoff`` ends with an error. Four placements were tried (*Trials of the
  256x32-memory derivative*).
- ``ocg_ram32``'s band reads 88.0% of M2 in its hottest window at global
  route, over the design review's 85%, and 90.0% of M6 against revision A's
  86.8%; the write bus is not steered to M6. Its clock slew at TT is
  56.0 ps against 60.
- Both revision B configurations stay open on the ``frozen`` check's
  ``layer/M1`` item, a ``tool:`` row, and fail it in their release runs.
- The least available memory, 3.5 GB, leaves little room (above).
- The comparison figures were read beside and after the release's ``make
  signoff``, by a script of a later commit, and are records, not checks of
  the release. The comparison of views with ``cmp`` and ``diff`` was made by
  hand.
- Revision A's routed west compare class reads -2.7 ps in the script's
  session, where sign-off reads +2.4 ps on the same path; sign-off's figure
  is the one that counts, and the session's is a class comparison only.
