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
do ``ocg_ram32``'s overflow and DRC lines. Revision B's ``frozen`` item
counts 78 VIA12 changes with both changes and 20 in the flag configuration
with signoff 1.6d, as in releases 1.3 to 1.5, so the ``tool:`` rows stand
(*Revision B VIA12 landings*). The ``rebuilt`` check passed in every run,
and compared by hand with ``cmp`` afterwards, the 35 committed files under
``views/`` equal the files that this release wrote, byte for byte. The final
stages drew the five layout pictures under ``doc/images/`` byte for byte as
committed.

=================  ===============  =============  ============  ==========  ============
Configuration      Checks passed,   Setup, func,   Hold, func,   Power on    Wire length
                   release 1.5 and  SS             FF            the
                   1.6                                           workload
=================  ===============  =============  ============  ==========  ============
``ocg``            28, 29           +2.4 ps        +4.4 ps       89.23 mW    368,383 um
``ocg_revb_flag``  28, 29 (open)    +2.3 ps        +4.5 ps       89.23 mW    368,791 um
``ocg_revb``       28, 29 (open)    +1.1 ps        +4.4 ps       89.23 mW    369,669 um
``ocg_compact``    28, 29           +10.2 ps       +4.7 ps       89.05 mW    345,408 um
``ocg_lp``         28, 29           +4.8 ps        +5.0 ps       57.95 mW    315,116 um
``ocg_fast``       28, 29           +1.5 ps        +5.0 ps       100.34 mW   375,217 um
``ocg_ram32``      28, 29           +10.9 ps       +5.1 ps       152.39 mW   376,099 um
=================  ===============  =============  ============  ==========  ============

The figures are those that both releases recorded in ``runs/signoff.csv``,
equal in each; ``ocg_fast`` runs at 800 ps, the others at 943 ps.

Build products
--------------

The GDS, the netlists and the SPEF files stay build products. Their SHA-256
in this release's build, by built folder (``sha256sum``)::

   cae10543e84859246c846de559c8cc867a2db62bad6fcc76f759f7acde37e77d  views/a/ocg.gds
   9b731cc5c98f3f6dd26426554b278bb6a0bd79b465c3a079b73aa7ec3b116e8a  views/a/ocg.v
   c4615627aa1bbb4a223c3c4279822c63e281ead1698a8202b55e719c0e86a4b3  views/a/ocg_physical.v
   611b7c20e7c36b0b9f1e69cc236acaf7a935693d42f2a4fb037e770fd3ab8725  views/a/ocg_ss.spef
   af8092d3a5da732ecd03c031c79b6058e73e2354c7f8ca34dd953bbeefcb26d5  views/a/ocg_ff.spef
   9db44e06ff377c5d79a7e09e83ec45aec30a5d918e2dce45a842a1a755c40dbf  views/b/ocg.gds
   b6d9cedd639a544a72c1af98b779b4d19bd0a3c5c148b2c4076c39aa0ca54cb9  views/b/ocg.v
   23519ca7932d53fbf88b9733c6dc32cba80e6c1395ae8ee6cb440141ba9abada  views/b/ocg_physical.v
   540b64653693d3b16a86f2c6270ca03f551aa02607d97fae5b1045e47b86b706  views/b/ocg_ss.spef
   d420cf7e8d9aa7c75f8e96814d8ecbd37f035d50a8610f17f41687d2fd4d4e51  views/b/ocg_ff.spef
   2e98a6ba91157147cd45d2661e337977829c2c665bdf6788be87e771ab852e77  views/b_flag/ocg.gds
   5a86e1c2782eb3d52b48b83953e87b51e3f4acc5494e2a0530447a0224525e5f  views/b_flag/ocg.v
   f6ca7be9d6112cfb35213354a32aa0dc460e0e0603230a0ab48a633f9e633d64  views/b_flag/ocg_physical.v
   2a9b4722ecfa5757271356436152987ffcff2f10cc2f5cdc7abefc9f8207438d  views/b_flag/ocg_ss.spef
   a45d0cf26c28b36affcaf9fe2a448c758c0af517b29a5698588a117e27b5aa04  views/b_flag/ocg_ff.spef
   c25d7a6b6e19acde9155735bccd6c4120ae094adb2eb80a8ca0b60ec72bd878d  views/compact/ocg.gds
   5f34e25c98cb7c1fb1dd6710a85fd4847f130b57f063b46ae7347dd71145411b  views/compact/ocg.v
   72be03ae8180588d9ab42f904effecdf040a842412bf96b4d763d7da0a3cf66a  views/compact/ocg_physical.v
   2150688f0781201a897a51e43773315da3d44e361006bdb2d574cce4fe7a8718  views/compact/ocg_ss.spef
   d2890a06fdffd8616ede34090d9ed6ab3d50728c0ac5a09895071da950e01e50  views/compact/ocg_ff.spef
   23ae66610ffaeaaaaf97095ef29c0505725f8070251f8232409912559c0290c5  views/lp/ocg.gds
   0118426cb12943971c502717f914ba34734260e12fcc0fd0a5c8ae19c970ce42  views/lp/ocg.v
   a1d3b8bac033abdccd94b4b95bd82ba7212ed5a3b9a5682c920a058fb98e29fa  views/lp/ocg_physical.v
   6057d2d38f12e0261de61ab2bc12454c333f87dad464b2a8be4b125358d97050  views/lp/ocg_ss.spef
   fb47d07dbbe820064456890594740a31391057927d9cc57571de5dc01a250a49  views/lp/ocg_ff.spef
   b59c9bb8090e62e30f475f0d260d9b989ff1019f5683fc5755eac6440feea9a7  fast/views/fast/ocg.gds
   04ebb83929590411e2edb0f7075b175967a89070b5fdbbc33b3be9f0bb0e9664  fast/views/fast/ocg.v
   384d351334a08d775a07f0eb4737dac185f899185ddb70d51e9eccaa7d8630fc  fast/views/fast/ocg_physical.v
   98edc02d36385b8785d0760a4eb147b2e81aa7df86bb128d2d5723c0572c3e68  fast/views/fast/ocg_ss.spef
   72717f1ee17504cca22b5262e7f1b16da0f99f123be3bf9baad449f6b98ce572  fast/views/fast/ocg_ff.spef
   d78507e1e4e69d5db26e9c2a9313cb779ee4507eed279177aaa0a3e037508683  ram32/views/ram32/ocg.gds
   08ab65d46f6bacb00e728d5208a7e217ecba03bee70f686c1d7b2f64147b5353  ram32/views/ram32/ocg.v
   a59da50810439978eb6bf0ca9ef90445429a0d5efec924163f3bb9fb554496f5  ram32/views/ram32/ocg_physical.v
   04254a2511a3f6d69cf4f50877fe1f2064ced2b9fa5a4c541b73c4fb73d0b33b  ram32/views/ram32/ocg_ss.spef
   5553ba3e0a6e3e35cd3c48c5016db11cb1a4fab5ebbe7e0d96131279cc0ba574  ram32/views/ram32/ocg_ff.spef

Compared by hand with release 1.5's build, the netlists are equal byte for
byte; the GDS files are equal in every record but the dates of the library
and structure headers (BGNLIB and BGNSTR), read with a short script; and the
SPEF files are equal but for their ``*DATE`` line.

``make figures-ram32`` and ``make figures-a``, run in the clone after ``make
signoff`` had ended, read the comparison figures of ``ocg_ram32`` and
revision A on this build. Each log equals release 1.5's line for line, but
for the clone's path, the commit in the tree's run name, the count of links
in the tree, the thread count of two commands and the run times.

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
- The memory script, the release runs, ``make figures-ram32``, ``make
  figures-a`` and the comparisons with ``cmp`` and ``git diff`` ran beside
  or after ``make signoff`` and are records, not part of the release.
