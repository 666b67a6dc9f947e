Hand-off views
==============

``make -j2 views-a THREADS=1`` and ``make -j2 views-b THREADS=1`` wrote the
views of both revisions of release 1.0 at commit 3c4978d, from the final
databases of the fourth full sign-off run (revision A at commit f353b71,
revision B at commit 330fcae), in 213 s and 210 s from an empty
``build/views``. Every check of both targets passed. The abstract and both
SDC files of revision B equal revision A's byte for byte.

Release 1.0
-----------

=======================  ===================  ===================
Figure at SS             Revision A           Revision B
=======================  ===================  ===================
Mean clock arrival       364.4 ps             364.5 ps
Clock tree path          314.9 to 461.8 ps    the same
West inputs, setup       85.7 ps              85.7 ps
West inputs, hold        276.9 ps             276.9 ps
East outputs             548.5 to 617.4 ps    548.6 to 617.4 ps
West budget slack        84.9 ps setup,       84.8 ps setup,
                         79.5 ps hold         79.6 ps hold
Flat, func               +1.9 ps setup        +1.8 ps setup
Flat, func at FF hold    +4.4 ps              +4.4 ps
=======================  ===================  ===================

The flat figures time the hand-off netlist, its SPEF and the SDC of the views,
which carries no input drivers, so setup at SS reads 0.5 ps below the
sign-off run's +2.4 ps. The sections below come from the first build of the
views, at commit 21b5904 on the final database of commit 1ba2835.

First build
-----------

``make -j2 views-a THREADS=1`` at commit 21b5904 wrote the views of revision
A from the final database of ``make final`` at commit 1ba2835 and checked
them, in 6 min 8 s from an empty ``build/views``. Revision B had no final
database then, so ``make views`` built revision A and then stopped with::

   views: revision b has no final database, build/revb/flow/final/ocg.odb is missing
   make: *** [flow/views.mk:12: views] Error 1

Views
~~~~~

==================  =========  ===============================================
File                Size       Note
==================  =========  ===============================================
``ocg.gds``         95 MB      Copy of the final stage's stream
``ocg.lef``         33 kB      174 signal pins, ``VDD`` and ``VSS`` on 56 M9
                               straps each, M1 to M9 blocked
``ocg.v``           6.6 MB     No fill, tap cells or supply pins
``ocg_physical.v``  30 MB      339,771 fill and 3,740 tap cells, supply pins
``ocg_ss.spef``     94 MB      52,773 nets
``ocg_ff.spef``     94 MB      Equal to ``ocg_ss.spef`` past its date line
``ocg_ss.lib``      148 kB     0.63 V, 100 C
``ocg_ff.lib``      148 kB     0.77 V, 0 C
``ocg_func.sdc``    75 kB      Port delays from ``u_config.core_max_register[12]_reg/CLK``
``ocg_shift.sdc``   75 kB      The same reference pin, on ``scan_clk``
==================  =========  ===============================================

Black-box timing
~~~~~~~~~~~~~~~~

The check reads ``ocg.lef``, the corner's Liberty and ``ocg.v`` back into
OpenROAD, compares their pins, links one instance in a wrapper and times it
with ``core_clk`` propagated, zero external delays and the specification's
loads (4 fF west, 12 fF east). Setup and hold are the time that an input must
arrive before, and stay after, the clock edge at the ``core_clk`` pin. The
budget slack counts from the mean clock arrival at the registers (358.2 ps at
SS, 207.9 ps at FF), as the port budgets do. A negative setup figure means
that the input may arrive after the clock edge at the pin::

   views: slow abstract, timing view and netlist agree on 174 signal pins and VDD, VSS
   views: slow west inputs, setup 81.4 ps (west_data[55]), hold 289.3 ps (west_data[54]), budget slack setup 95.4 ps, hold 60.9 ps
   views: slow east outputs, clock to output 521.9 ps (east_data[65]) to 587.9 ps (east_data[45]), budget slack setup 215.3 ps, hold 155.7 ps

================  ================  ========  ========  =============  =============
Ports             Figure (ps)       SS        FF        Budget slack   Budget slack
                                                        at SS          at FF
================  ================  ========  ========  =============  =============
West inputs       Setup             81.4      26.5      95.4           300.6
                  Hold              289.3     167.7     60.9           32.2
``east_ready``    Setup             -25.6     -36.1     112.4          273.2
                  Hold              246.1     162.0     104.1          37.9
``scan_in``       Setup             -155.2    -113.7    429.0          537.8
                  Hold              287.5     168.9     62.7           31.0
``west_ready``    Latest output     494.8     276.3     398.4          466.6
                  Earliest output   492.3     275.7     126.1          59.8
East outputs      Latest output     587.9     322.2     215.3          330.7
                  Earliest output   521.9     291.8     155.7          75.9
``scan_out``      Latest output     570.1     308.8     420.1          531.1
                  Earliest output   483.1     267.2     116.9          51.3
``rst_n``         Setup             -196.3    -134.2
================  ================  ========  ========  =============  =============

Flat timing
~~~~~~~~~~~

The hand-off netlist, read with the kit's views of the corner, its own SPEF
and the SDC of each mode, times as the ECO stage's per-corner check of
``make eco`` at commit 1ba2835 did on the routed database. The sequential
views are the loader's run-time copies in both, as the shift mode needs.

=====  ======  ==============================  ==============================
Mode   Corner  Hand-off views (ps)             ECO stage check (ps)
=====  ======  ==============================  ==============================
func   SS      setup +7.0, hold +16.6          setup +7.0, hold +15.3
func   FF      setup +236.4, hold +5.0         setup +236.2, hold +5.0
shift  SS      setup +6055.4, hold +12.5       setup +6054.5, hold +11.1
shift  FF      setup +6472.6, hold +5.0        setup +6472.4, hold +5.0
=====  ======  ==============================  ==============================

At SS the worst hold path starts at ``west_data[54]`` in both modes, so its
input delay counts from the reference register. The hand-off SDC names the
register nearest the mean at both corners
(``u_config.core_max_register[12]_reg``), while the ECO check picks its own
at a single corner, which probably accounts for the 1.3 and 1.4 ps. This was
not traced further.

Timing view traps
~~~~~~~~~~~~~~~~~

Each timing view is written in a session that loads only its own corner,
after that corner's own extraction, because with several corners loaded the
fast view is known to take the slow clock-to-output. A session with both
corners loaded was not tried here.

Three further effects were found by writing the slow view from one session
several times and comparing it with flat timing of the same database at 12 fF
on ``east_valid`` (rising output):

- The functional SDC drives every input with ``BUFx2_ASAP7_75t_R``. With it,
  ``write_timing_model`` put the driver's delay on the clock port into every
  arc, 28.8 ps on the shortest clock tree path and 22.5 ps on the hold arc of
  ``east_ready``.
- The load that the SDC sets on an output was added to every load index of
  that pin's tables, so the 12 fF of ``east_valid`` was counted twice.
- The views ignore ``set_timing_derate``. A view written after the 5% derates
  were set to 1.0 was identical to one written with them, and the tables
  match flat timing without derates.

``flow/views/model.sdc`` therefore reads the functional constraints with
``set_driving_cell`` and ``set_load`` turned off, and *Output coordinate
generator integration* states that the views carry no on-chip variation.

==================================  ============  ============  ============  ============
Slow view                           SDC as read   No driver     No driver     Flat, no
                                                                or load       derate
==================================  ============  ============  ============  ============
Shortest clock tree path            344.7 ps      315.9 ps      315.9 ps
``east_ready`` hold                 268.6 ps      246.1 ps      246.1 ps
``east_valid`` rise at 11.52 fF     651.7 ps      622.6 ps      581.6 ps      583.1 ps at
                                                                              12 fF
==================================  ============  ============  ============  ============

The first black-box check timed the view with an ideal clock. OpenSTA then
takes the view's clock tree delay off every check, and the figures read
about 400 ps early (``west_ready`` at 86.2 ps where the propagated clock
gives 494.8 ps). The check now propagates ``core_clk``, as a top does after
its tree.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each of these was run once on a copy of the views in a scratch folder, with
the scripts of commits fb88267 and 8712b31, and each session stopped with an
error:

=======================================  =====================================================
Bad input                                Message
=======================================  =====================================================
Liberty without the ``west_valid`` pin   ``the timing view lacks 1 pins of the abstract: west_valid``
``west_valid`` kept without its arcs     ``west_valid has no max arc in the timing view``
LEF cut short at 20 kB                   ``LEF data from ... is discarded due to errors``
Liberty file missing                     ``cannot read file ... ocg_ss.lib``
Mean arrival given as 600 ps             ``5 port groups miss their budgets at slow``
``ocg_func.sdc`` at a 900 ps period      ``the hand-off netlist misses timing at slow``
                                         (setup -36.0 ps)
=======================================  =====================================================

The same LEF, cut short in ``build/views/a``, also failed the make target::

   views: check_ss failed with status 1, see build/views/a/logs/check_ss.log
   make: *** [flow/views.mk:19: views-a] Error 2

Not checked
~~~~~~~~~~~

- The timing views are written for mode func only.
- ``ocg_physical.v`` was not run through LVS, and the copied GDS was not
  compared with the LEF.
- The abstract carries no antenna values.
- The views carry no on-chip variation, so the black-box budget slacks are
  optimistic. At SS the west inputs keep 95.4 ps as a black box and 7.0 ps in
  the flat sign-off run, which also counts the input drivers.
- Revision B was not built in this first build.

Views under the rebuilt check
-----------------------------

Until release 1.5 the views were build products only. ``make signoff`` wrote
them after every level's sign-off run, nothing compared one build's views
with another's, and every verdict listed ``rebuilt`` as not applicable. The
abstract, both Liberty views and both SDC files of all seven configurations
are now committed under ``views/``, copied unchanged from release 1.5's
build. Each configuration names its five files in three ``[[rebuilt]]``
entries against its own level's built folder. Each level's sign-off target
removes that folder and writes the views again, one session at a time,
just before its sign-off run.

Release 1.5's final databases and streams of all seven levels were copied
into a scratch build beside a clone of commit bf7f9c8, and no stage ran. For
each level in turn, the command that its sign-off target now runs,
``rm -rf FOLDER && make -j 1 views-LEVEL``, wrote the views, and then
``signoff run signoff/LEVEL.toml --only rebuilt -j 4 --out
build/signoff_rebuilt_LEVEL`` compared them with the committed files. Every
target passed its own checks of the views.

=================  ============================  ==============  ==============  =================
Configuration      Built folder                  Views written   Largest         ``rebuilt``
                                                                 session
=================  ============================  ==============  ==============  =================
``ocg``            ``build/views/a``             7 min 42 s      2.13 GiB        PASS, 5 of 5
``ocg_revb``       ``build/views/b``             7 min 11 s      2.17 GiB        PASS, 5 of 5
``ocg_revb_flag``  ``build/views/b_flag``        7 min 46 s      2.16 GiB        PASS, 5 of 5
``ocg_compact``    ``build/views/compact``       8 min 11 s      2.05 GiB        PASS, 5 of 5
``ocg_lp``         ``build/views/lp``            7 min 3 s       1.95 GiB        PASS, 5 of 5
``ocg_fast``       ``build/fast/views/fast``     6 min 58 s      2.23 GiB        PASS, 5 of 5
``ocg_ram32``      ``build/ram32/views/ram32``   7 min 43 s      2.11 GiB        PASS, 5 of 5
=================  ============================  ==============  ==============  =================

``ocg_compact``'s run, as the other six read with their own names::

   PASS  rebuilt      5 of 5 items passed, 0 s
           pass views/ocg_compact/ocg.lef: equals build/views/compact/ocg.lef
           pass views/ocg_compact/ocg_ff.lib: 0 entries differ from build/views/compact/ocg_ff.lib
           pass views/ocg_compact/ocg_ss.lib: 0 entries differ from build/views/compact/ocg_ss.lib
           pass views/ocg_compact/ocg_func.sdc: equals build/views/compact/ocg_func.sdc
           pass views/ocg_compact/ocg_shift.sdc: equals build/views/compact/ocg_shift.sdc
   SIGNOFF PARTIAL ocg_compact (not signed off): 1 passed; not run: lock, design, ...

Beside the check, ``cmp`` found all 18 files of each rewritten folder (GDS,
LEF, netlists, Liberty, SDC and the check reports) equal to release 1.5's,
and the SPEF files equal but for their ``*DATE`` line. The Liberty views
therefore repeat exactly, and the check's 1% allowance is not used.

In release 1.6
~~~~~~~~~~~~~~

Release 1.6's ``make signoff`` ran the check inside each level's sign-off
target, after the target had deleted and rewritten the level's views from
its final database, and it passed 5 of 5 items in all seven sign-off runs
(*Release 1.6*). Compared afterwards with ``cmp``, the 35 committed files
under ``views/`` equal the files that the release wrote, byte for byte.

Bad inputs
~~~~~~~~~~

Each bad input was run once in a second clone, on ``ocg_compact``'s
rewritten folder, and each run ended with ``SIGNOFF FAIL ocg_compact`` and
exit status 1.

=====================================================  ==========================
Input                                                  Items of ``rebuilt``
=====================================================  ==========================
Built folder removed, before the views were written    error, 0 of 1 passed
Committed ``ocg_func.sdc`` with the ``east_ready``     fail, 4 of 5 passed
maximum input delay at 480 ps instead of 470 ps
Committed ``ocg_ss.lib`` with the maximum clock tree   fail, 4 of 5 passed
rise at 412.27 ps instead of 402.27 ps
=====================================================  ==========================

The check's lines, in the order of the table::

   error run: rebuilt.built: there is no file build/views/compact/ocg.lef
   fail views/ocg_compact/ocg_func.sdc: differs from build/views/compact/ocg_func.sdc
   fail views/ocg_compact/ocg_ss.lib: 1 entries differ from build/views/compact/ocg_ss.lib: ocg/core_clk/timing/cell_rise/values (412.26608 against 402.26608)

Before and after
~~~~~~~~~~~~~~~~

=================================  ==================================  ==================================
                                   Release 1.5                         Now
=================================  ==================================  ==================================
Views in the repository            none                                LEF, Liberty at SS and FF, SDC of
                                                                       both modes, for each of the seven
When ``make signoff`` writes       after every sign-off run            in each level's sign-off target,
the views                                                              into an emptied folder, before
                                                                       its sign-off run
``rebuilt`` in a full run          not applicable                      5 items for each configuration
=================================  ==================================  ==================================

The CI runs name their checks (``--only lock,design,bench,coverage,mutants``
and ``--early``), so none of them reads the views. ``signoff run
signoff/ocg.toml --only lock,design`` and ``signoff run
signoff/ocg_ram32.toml --early`` on release 1.5's netlist both list
``rebuilt`` as not run. ``signoff validate`` accepts all seven
configurations, and ``signoff lock`` still passes.

Not checked
~~~~~~~~~~~

- No ``make signoff`` ran, and no ``signoff-LEVEL`` target ran whole,
  because each starts the level's final stage. Only the commands that their
  new steps run were run, level by level.
- ``make ci`` was not run, because it synthesizes and places. Its sign-off
  runs were read in the Makefile, and two of them were run as above.
- The views sessions now run beside other levels' routes in ``make
  signoff``. One session took at most 2.23 GiB here, and the whole build's
  least free memory with them was not measured.
- The check compares the LEF, Liberty and SDC only. The GDS, the netlists
  and the SPEF files stay build products.
- ``ocg_ram32``'s committed views are those of its current floorplan and
  must be written again if its floorplan changes.
