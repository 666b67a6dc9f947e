Release 1.6
===========

Release 1.6 puts the hand-off views under the sign-off command's ``rebuilt``
check. It changes no stage input of revision A, either revision B
configuration, ``ocg_compact``, ``ocg_lp``, ``ocg_fast`` or ``ocg_ram32``:
``ocg_ram32`` keeps its first floorplan, since none of the three attempts at
a second one met the gates that keep a floorplan (*Trials of the
256x32-memory derivative*). All seven configurations come from one
uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=4
ROUTE_THREADS=8`` in a clean clone at commit 9c07bb0 that stood beside the
lock folder, so every run compared the lock. It synthesized revision A and
the four derivatives, laid them out side by side with at most three
detailed routes at once, ran every own check, and took the sign-off runs one
at a time on a lock. Each level's sign-off target first deleted its views
and wrote them again from its final database, so that each sign-off run's
``rebuilt`` check compared the committed views with views made in the same
run.

The run started at 08:13:13 on 2026-12-26 and ended at 11:14:56, after 182
minutes, with make's status 2: its recipe exited with status 1, because one
own check failed, the reader items of ``ocg_ram32``'s plan check, as in
release 1.5 (below). Nothing paused or stopped it. Trials of the second
floorplan of ``ocg_ram32`` ran beside it in build folders of their own, at
``THREADS=4`` and at the lowest priority for memory (``oom_score_adj``
1000), so that the kernel would end them first; they read nothing of the
clone.

=============  ==========================================================================
Level          Last line of ``make signoff``
=============  ==========================================================================
A              ``SIGNOFF PASS ocg: 29 passed; not applicable: frozen, antenna, levels,
               faults, record``
Compact        ``SIGNOFF PASS ocg_compact: 29 passed; not applicable: frozen, antenna,
               levels, faults, record``
Low power      ``SIGNOFF PASS ocg_lp: 29 passed; not applicable: frozen, antenna, levels,
               faults, record``
Speed grade    ``SIGNOFF PASS ocg_fast: 29 passed; not applicable: frozen, antenna,
               levels, faults, record``
256x32         ``SIGNOFF PASS ocg_ram32: 29 passed; not applicable: frozen, antenna,
               levels, faults, record``
B, flag        ``SIGNOFF OPEN ocg_revb_flag (not signed off): 29 passed; open: frozen;
               not applicable: antenna, levels, faults, record``
B, both        ``SIGNOFF OPEN ocg_revb (not signed off): 29 passed; open: frozen; not
               applicable: antenna, levels, faults, record``
=============  ==========================================================================

Each level now passes 29 checks where release 1.5 passed 28: ``rebuilt``,
not applicable in release 1.5, passed 5 of 5 items in all seven runs.

What failed
-----------

One own check failed, as expected: ``make plan-check`` in ``ocg_ram32``'s
tree (run by ``make signoff-ram32`` on the final database) failed on all
nine reader items, with the same shares as in release 1.5 (0.0 to 59.1% of
each reader's named cells in its channel or mouth, against 90%), so
``signoff-ram32`` ended with an error and ``make signoff`` with status 1.
The target runs with ``-k``, so the derivative's other own checks, its views
and its sign-off run went on. Every other own check of every level passed.

Memory
------

A script outside the repository read ``free -m`` and the five largest
processes every 30 s. The least available memory was 2.9 GB (45.4 GB used
of 47, 1.2 GB free) at 10:07:23, while two detailed routes held 10.6 and
10.3 GB and a ``python3`` process 5.4 GB. The floorplan trials beside the
release counted in that figure: one of them, a placement of about 2 GB, ran
at that time. Release 1.5 had fallen to 3.5 GB with no other work beside
it.

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 4 --out build/release/LEVEL``
ran on this build, three levels at a time, from 11:15 to 12:15 on
2026-12-26, after ``make signoff`` had ended. Each run compared the lock and
read ``runs/signoff.csv`` as the release had recorded it, so ``record``
counts and each level has 30 checks. The last lines:

=============  ==========================================================================
Level          Last line of ``signoff run --release``
=============  ==========================================================================
A              ``SIGNOFF PASS ocg: 30 passed; not applicable: frozen, antenna, levels,
               faults``
Compact        ``SIGNOFF PASS ocg_compact: 30 passed; not applicable: frozen, antenna,
               levels, faults``
Low power      ``SIGNOFF PASS ocg_lp: 30 passed; not applicable: frozen, antenna, levels,
               faults``
Speed grade    ``SIGNOFF PASS ocg_fast: 30 passed; not applicable: frozen, antenna,
               levels, faults``
256x32         ``SIGNOFF PASS ocg_ram32: 30 passed; not applicable: frozen, antenna,
               levels, faults``
B, flag        ``SIGNOFF FAIL ocg_revb_flag (not signed off): 30 passed; failed: frozen;
               not applicable: antenna, levels, faults``
B, both        ``SIGNOFF FAIL ocg_revb (not signed off): 30 passed; failed: frozen; not
               applicable: antenna, levels, faults``
=============  ==========================================================================

A release run allows no open row, so both revision B configurations fail on
the ``frozen`` check's ``layer/M1`` item, which their ``tool:`` rows in
``signoff/pending`` hold open in ``make signoff``, as in releases 1.4 and
1.5.

Against release 1.5
-------------------

Every figure that the runs recorded was written again with the same value:
after the run, ``runs/signoff.csv`` in the clone had no difference from the
committed file. So all seven configurations repeat release 1.5's verdicts
and recorded figures. The ``timing:`` lines of every stage log of the five
layouts (revision A, ``ocg_compact``, ``ocg_lp``, ``ocg_fast`` and
``ocg_ram32``) equal those of release 1.5's build, compared by hand, and so
do ``ocg_ram32``'s overflow and DRC lines. Revision B's ``frozen`` item counts 78 VIA12 changes
with both changes and 20 in the flag configuration with signoff 1.6d, as in
releases 1.3 to 1.5, so the ``tool:`` rows stand (*Revision B VIA12
landings*). The ``rebuilt`` check passed in every run, and compared by hand
with ``cmp`` afterwards, the 35 committed files under ``views/`` equal the
files that this release wrote, byte for byte. The final stages drew the five
layout pictures under ``doc/images/`` byte for byte as committed.

``make figures-ram32``, run in the clone after ``make signoff`` had ended,
read ``ocg_ram32``'s comparison figures on this build. Its log equals
release 1.5's line for line, but for the clone's path, the commit in the
tree's run name, the count of links in the tree and the run times.

Not met, not checked
--------------------

- ``ocg_ram32``'s readers do not lie in their channels and at their mouths:
  the plan check fails on all nine, so ``make signoff`` ends with an error.
  Three attempts at a second floorplan missed its gates, the best (trial 15)
  by its band's hottest M2 window, 89.2% against 88.0% at global route
  (*Trials of the 256x32-memory derivative*), so the item is a listed miss.
- ``ocg_ram32``'s band reads 88.0% of M2 in its hottest window at global
  route, over the design review's 85%, and 90.0% of M6; the write bus is not
  steered to M6. Its clock slew at TT is 56.0 ps against 60.
- Both revision B configurations stay open on the ``frozen`` check's
  ``layer/M1`` item, a ``tool:`` row, and fail it in their release runs.
- The least available memory, 2.9 GB, leaves little room (above); the
  floorplan trials beside the release took part of it.
- The memory script, the release runs, ``make figures-ram32`` and the
  comparisons with ``cmp`` and ``git diff`` ran beside or after ``make
  signoff`` and are records, not part of the release.
