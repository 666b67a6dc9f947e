Release 1.7
===========

Release 1.7 is the first release of the RTL with the first-entry records
(*First entry at once*): each reader starts at the key that gives its first
entry, so a tile's first record leaves at most 13 cycles after its last west
beat in revision A and the derivatives on its RTL, and 14 in ``ocg_fast``.
The change made a new revision A, and so a new frozen base for revision B.
All seven configurations come from one uninterrupted ``make signoff
SIGNOFF_ARGS=--record THREADS=4 ROUTE_THREADS=8`` in a clean clone at commit
c46e824 that stood beside the lock folder, so every run compared the lock.
It synthesized revision A and the four derivatives, laid them out side by
side with at most three detailed routes at once, built both revision B
configurations on revision A's final database, ran every own check, wrote
each level's views just before its sign-off run and took the sign-off runs
one at a time on a lock.

The run started at 06:48:54 on 2026-12-27 and ended at 10:45:38, after 237
minutes, with make's status 2: its recipe exited with status 1, because one
own check failed, the reader items of ``ocg_ram32``'s plan check, as in
releases 1.5 and 1.6 (below). Nothing paused or stopped it.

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

Each level passes 29 checks, as in release 1.6. ``rebuilt`` passed 5 of 5
items in all seven runs: the views committed from the development builds
equal the views that this release wrote (section Against the development
builds).

What failed
-----------

One own check failed, as expected: ``make plan-check`` in ``ocg_ram32``'s
tree (run by ``make signoff-ram32`` on the final database) failed on all
nine reader items, so ``signoff-ram32`` ended with an error and ``make
signoff`` with status 1::

   check: FAIL reader 0: 39.7% of its 240 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 1: 43.8% of its 235 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 2: 57.2% of its 240 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 3: 57.7% of its 236 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 4: 47.8% of its 232 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 5: 41.8% of its 236 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 6: 38.1% of its 240 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 7: 14.7% of its 235 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL reader 8: 9.0% of its 240 um2 of named cells in its channel or within 10 um of its mouth (at least 90%)
   check: FAIL, 9 items

The target runs with ``-k``, so the derivative's other own checks, its views
and its sign-off run went on. Every other own check of every level passed:
the four-state runs, the throughput runs at depth 4 (927 records per 1000
cycles, 915 in ``ocg_fast``), the configuration-hold runs, the plan, spare,
Vt and scan-shift checks, and revision B's bench, XOR, landing, gate, scan
and reserve checks.

Memory
------

A script outside the repository read ``free -m`` and the five largest
processes every 30 s. At 08:59, while two ECO routes of the derivatives and
the routes of both revision B configurations held 10.4 to 10.7 GB each, the
available memory fell to 1.4 GB. A 16 GB swap file was then switched on at
09:00, and a second script read its use every 30 s. The available memory
fell to 0.6 GB at 09:05, with 6.3 GB in swap, so the processes then needed
about 5.7 GB more than the machine holds. No process was stopped. The swap
use reached 6.8 GB at 10:34, while the release runs below read the finished
levels beside the last sign-off runs. The stages run at fixed thread counts,
and every stage figure and view of this release equals the development
builds' (below), so the swap changed no result. The release took 237
minutes against release 1.6's 182, with the derivatives' second ECO rounds,
the swap and the release runs beside it. The route slots of ``make signoff`` hold the detailed and ECO routes
of the layout stages to three, but revision B's routes (``eco/route.py``)
take no slot, and with the first-entry RTL the second ECO round of three
derivatives now overlaps them.

Release runs
------------

``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` ran on
this build from 09:46 to 11:20, each level once it had its sign-off run,
beside the rest of ``make signoff`` and at a lower priority: ``ocg``,
``ocg_compact`` and ``ocg_lp`` at ``-j 2`` from 09:46, ``ocg_fast`` and
``ocg_ram32`` at ``-j 2`` from 10:18, and both revision B configurations at
``-j 3`` from 10:46. Each run compared the lock and read ``runs/signoff.csv``
as this release had recorded it, so ``record`` counts and each level has 30
checks. The last lines:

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
``signoff/pending`` hold open in ``make signoff``, as in releases 1.4 to 1.6.

Against the development builds
------------------------------

The development builds had laid out every level with the scripts of this
release (*First entry at once*, sections Layouts and Second development
build). Revision A's tree stage now also lists ``flow/cts/inner_registers.tcl``
among its inputs, which its own tree script does not source, and the
detailed routes of ``ocg_lp``, ``ocg_fast`` and ``ocg_ram32`` had been run
again at 8 threads. This release repeats those builds:

- Every figure of every sign-off report equals the development build's, read
  from both builds' ``report.json`` by a short script: the slack of each mode
  and corner, clock skew and slew, power, drop, wire length, cell counts,
  coverage, mutants and the bench figures.
- The 35 committed files under ``views/`` equal the files that this release
  wrote, byte for byte (``cmp``), which ``rebuilt`` also found within its
  tolerance.
- The final stages drew the five layout pictures under ``doc/images/`` byte
  for byte as committed.
- Revision B's ``frozen`` item counts the same 79 VIA12 nets with both
  changes and 20 in the flag configuration, and ``make revb-landings`` the
  same 89 and 24 nets, with 0 of any other kind.

The release recorded the new RTL's figures in ``runs/signoff.csv``, so every
row of the five layouts and both revision B configurations changed from
release 1.6's, and the release runs below read those rows.

Against release 1.6
-------------------

=================  ============  ==========  ==============  ==============  =======  ================
Configuration      Setup at SS   Hold at FF  Power (mW)      Cells           Latency  Wire length (um)
=================  ============  ==========  ==============  ==============  =======  ================
``ocg``            +2.4, +3.6    +4.4, +2.2  89.23, 88.60    49,411, 48,494  13, 12   368,383, 371,885
``ocg_revb_flag``  +2.3, +3.6    +4.5, +2.2  89.23, 88.60    49,208, 48,634  13, 12   368,791, 372,191
``ocg_revb``       +1.1, +3.6    +4.4, +2.2  89.23, 88.60    50,086, 48,597  13, 12   369,669, 373,169
``ocg_compact``    +10.2, +2.7   +4.7, +5.0  89.05, 88.13    49,411, 48,494  13, 12   345,408, 347,355
``ocg_lp``         +4.8, +10.3   +5.0, +0.5  57.95, 58.20    42,475, 43,783  13, 12   315,116, 333,066
``ocg_fast``       +1.5, +7.2    +5.0, +2.4  100.34, 99.52   47,959, 46,805  14, 13   375,217, 378,799
``ocg_ram32``      +10.9, +13.1  +5.1, +5.1  152.39, 151.70  49,411, 48,633  13, 12   376,099, 383,178
=================  ============  ==========  ==============  ==============  =======  ================

Each cell gives release 1.6's figure and then this release's, as both
recorded them in ``runs/signoff.csv``. Slack is in ps, cells are those
synthesized, and latency is that of the locked latency run. ``ocg_fast``
runs at 800 ps, the others at 943 ps. The worst tile of the locked latency run
leaves one cycle earlier on the mended RTL, and ``make latency`` measures the
tiles that the change mends (*First entry at once*).
``ocg_lp``'s hold at FF fell from 5.0 to 0.5 ps and is the smallest margin of
the release.

Frozen base
-----------

Revision A of this release is the new frozen base of revision B. Its GDS
(``build/views/a/ocg.gds``, the final stage's stream) has SHA-256
``04b0cfe58e1f847842229a36df595d6148af66ea3cbc258d7926a8728130d05e``. The stream's header holds the time at which it was written, so
a rebuild gives the same layers under another SHA-256, and two builds are
compared by a layout XOR.

Build products
--------------

The GDS, the netlists and the SPEF files stay build products. Their SHA-256
in this release's build, by built folder (``sha256sum``)::

   04b0cfe58e1f847842229a36df595d6148af66ea3cbc258d7926a8728130d05e  views/a/ocg.gds
   ac64778ee05e30dc96f973b278c9a14c66937bb040b4d1ed04257cef6067bf6d  views/a/ocg.v
   7ad19d5401930491a582518005c583d4e95b995b2b20e29d272c77c8b5eea16e  views/a/ocg_physical.v
   66d6d90a91313972d79a5dea874e84b46fe06e26deec1510a3be9138032808f9  views/a/ocg_ss.spef
   7568e94336ccb751d481b5cb0557062eeb302e8f9d036cbb93bdaed66854bfc8  views/a/ocg_ff.spef
   b838fe2a66544c4568b392959bb3cdbd811ad24e947702153a15b588718b5b8e  views/b/ocg.gds
   3d62be30b4dbd511aaa5dfafa430d9ba0e9828da87baf1bffe59557071496505  views/b/ocg.v
   f2dd346392b86114094566556e5ac3b1999035fb805e2a081041b312ae19f0fd  views/b/ocg_physical.v
   2a4cce6531060d1e5eab8c9c031b0dc6c79a7a5c4e8ce69afdbc083a69f88f81  views/b/ocg_ss.spef
   cf5cae6992e31e7d9eccec3caf9b28cb2c6e3f6e2a21354f3777b0412f5d369a  views/b/ocg_ff.spef
   b9a095422035288443fc9e81f580b078c5741b551364bd1400c85ee58f04e8d1  views/b_flag/ocg.gds
   dbd3e70bca5bb10aaf92e1e21338a57c2cb0a405d88f620eb5e42923ecd79124  views/b_flag/ocg.v
   f0a1c79561fb1cf9886e48021a21350a52c588993feb0f617bbd6473a7ba360b  views/b_flag/ocg_physical.v
   2e614044f6cd61698bb1c6c7c53e3e8a3a83840559cb311d9368ea5f5dee1d8f  views/b_flag/ocg_ss.spef
   a33fa0a35bfcb356c7c7a163ed7a17c600387ec1a7317ca9537047129c260950  views/b_flag/ocg_ff.spef
   1941415b896c913395c3ed4f47b128e1428a3c2e7e43fe5e26a77e4a2bc64e91  views/compact/ocg.gds
   7238eac25c5a8a857f01af7264a7b43f5419058e6f40861e5fb017412dceb84e  views/compact/ocg.v
   6e6d1130fe68c8f4f36113c29a3ec0b7a00e29c4dfe0a606bf8fe82eb4c89a56  views/compact/ocg_physical.v
   a0be5c596c13d881396e8168b4ac3b867fa4b7bdaa8c67b9d86c40cfcff42abb  views/compact/ocg_ss.spef
   f72cc26e2b1cbc42be27e7ede02b9947ac6304ff486a76d98f89b29584c9ecae  views/compact/ocg_ff.spef
   768e966e35adf516484fc452660e8aeb3090d5acf3207ffcc9b522155f64ae7f  views/lp/ocg.gds
   cb566ebac8f7239f76b90fc46239f169fac2780b7ffc04b5abef2572e424beef  views/lp/ocg.v
   3ee6bbbdcc34abb056ac86b1ce88357b1b34c387d08cb5e5ea9844b782bc40d8  views/lp/ocg_physical.v
   4f8567efceb9c8f2b875c00ff6c6195539d168186380f4683ec4e413d5152480  views/lp/ocg_ss.spef
   4b8b516cafccb9f51b189829ccdec5561a5a4524933c90de751b9a93ac9ffe31  views/lp/ocg_ff.spef
   dfae0c70c31bede0800d35941ec40c0d15f3318ca5030ec6bf372e78d673c2ce  fast/views/fast/ocg.gds
   77740b0b529b336f2bb8f35b8e6563af49fe3e9a9e513d3eda1e248cdf3899cb  fast/views/fast/ocg.v
   1a3829928a53fb7d1c8b231fcd534daf49bf7588a14969f9fb576e5c0d966385  fast/views/fast/ocg_physical.v
   b372688271b065fc2196c11631a9e06034330dfa8a9bdfb5564f493dfd5e42d4  fast/views/fast/ocg_ss.spef
   0a8f4b7584db4ff4e16beee059b581655e098cb104c3906a8f395f63dca5b012  fast/views/fast/ocg_ff.spef
   a1adc98ef7f3605763716b13cfd35ef2bf1c132a8f8ffab0a3abcb33b51970ed  ram32/views/ram32/ocg.gds
   9f37f6b3550fdb91fc171cf0ff6a7d80bb266f435b91fe4eb42679f6acb5f49f  ram32/views/ram32/ocg.v
   c5d9b45b69e29c3ebd033643024710c3fa117d3c772060c1077ecbc915b14f1e  ram32/views/ram32/ocg_physical.v
   435dbd78fd71f97ba30dfef4ad4c6959938e5ff4551b2003ceccf4c1751d9424  ram32/views/ram32/ocg_ss.spef
   a124d3706cfb7855589654f22472a22e073cbc5f5ec3c24f968ac3f8e7387a2a  ram32/views/ram32/ocg_ff.spef

Comparison figures
------------------

``make figures-a``, ``make figures-fast`` and ``make figures-ram32`` ran one
after another in the clone from 10:46 to 10:58, after ``make signoff`` had
ended and beside the release runs. They read the layout, Vt, spare, band,
west, write-bus, routed-class, insertion, power-breakdown and histogram
figures of the three levels with the sign-off parasitics of this release.
Each log equals the log that the same target wrote on the development
builds, line for line, but for the clone's path and the commit in the tree's
run name. The README's comparison tables give these figures, and *First
entry at once*, section Routed path classes, gives the routed classes, equal
on this build:

====================================  ==========================  ==========================  ==========================
Figure, release 1.7's build           Revision A                  ``ocg_fast``                ``ocg_ram32``
====================================  ==========================  ==========================  ==========================
Setup, func, SS / TT / FF             +3.6 / +171.7 / +236.0 ps   +7.2 / +103.1 / +135.8 ps   +13.1 / +158.6 / +220.8 ps
Hold, func and shift, FF              +2.2 / +2.2 ps              +3.6 / +2.4 ps              +5.1 / +5.1 ps
Port registers from the mean, SS      35.8 ps                     29.2 ps                     35.5 ps
Insertion at SS                       344.8 to 487.7 ps           326.0 to 453.0 ps           339.4 to 462.7 ps
Cells final; clock, hold buffers      54,053; 1,767, 2,467        52,913; 1,625, 708          53,191; 1,771, 815
Vt by cells, RVT/LVT/SLVT             79.8/19.6/0.6%              74.5/20.9/4.6%              79.5/20.0/0.5%
Power: total, macros, rest            88.60, 63.01, 25.59 mW      99.52, 67.53, 32.00 mW      151.70, 125.88, 25.82 mW
Leakage at TT                         1.195 mW                    1.238 mW                    2.355 mW
Band at global route, M2 / M3 / M6    87.3 / 80.4 / 92.9%         89.4 / 81.7 / 94.8%         87.1 / 76.0 / 91.4%
Spare groups, area, farthest cell     102, 2.27%, 14.1 um         102, 2.35%, 14.5 um         108, 2.42%, 11.3 um
Endpoints under 20 ps at SS; median   48; 502.9 ps                102; 374.7 ps               32; 471.8 ps
====================================  ==========================  ==========================  ==========================

Not met, not checked
--------------------

- ``ocg_ram32``'s readers do not lie in their channels and at their mouths:
  the plan check fails on all nine (9.0 to 57.7% against 90%), so ``make
  signoff`` ends with an error, a listed miss after three attempts (*Trials
  of the 256x32-memory derivative*).
- Both revision B configurations stay open on the ``frozen`` check's
  ``layer/M1`` item, a ``tool:`` row, and fail it in their release runs.
  ``signoff run signoff/ocg_revb.toml --only frozen`` on the second
  development build, tried again at 06:50 on 2026-12-27 with signoff 1.6d,
  gave the same 79 VIA12 nets, so the rows stand.
- The release needed a swap file to finish (section Memory). Without it, the
  kernel would have had to stop a process by 09:05.
- The memory scripts, the swap file, the release runs, the figure scripts,
  the picture targets (``make pictures`` and the derivatives' ``-pictures``
  targets, 10:58 to 10:59) and the comparisons with ``cmp`` ran beside or
  after ``make signoff`` and are records, not part of the release.
