Revision B scan shift and patched sources
=========================================

Revision B was rebuilt on the rebuilt base of revision A (*Third full sign-off
run*) with ``make revb THREADS=4 ROUTE_THREADS=4`` from the sources of commit
99f3baf, and judged with ``make -k revb-checks THREADS=4``. The revision B
sources, bench and four-state run come from ``make revb-src revb-bench
revb-fourstate THREADS=4`` at commit 301b5e4 with the bench runs of the
following commit.

Scan shift
----------

The first build on this base failed the shift simulation on one chain:

.. code-block:: text

   scan: chain 6 shift 1108 scan_out 0, expected 1
   scan: chain 6, 1100 flops, not inverting, 128 bits checked, 18 wrong

Change 1 moves every functional load of ``u_slot_assigner.k_valid`` QN onto
the inverted keep. It left only direct SI pins on the flop, but on this base
the next flop of chain 6 (``u_level3.gen_fifo_b.entry0[8]_reg``) shifts from
that QN through a BUFx2 of the shift-mode hold repair. The buffer was moved
with the functional loads, so the scan input saw ``!(k_valid &
k_in_z_range)``, and the chain lost a bit wherever ``k_valid`` held 1 and the
in-range flop, 24 places earlier in the same chain, held 0. The check itself
is right: the chain has 1100 flops and does not invert, and revision A passes
it.

``eco/change1.py`` now leaves on the flop every buffer or inverter that leads
to a scan input, and moves only the functional loads behind it. Change 2 uses
the same query to see that change 1 is in. Each change session also traces
the eight chains from ``scan_in`` to ``scan_out`` when it loads the database
and again before it writes it, and stops if a flop, its place or the polarity
in front of it differs. On the change 1 script of commit 53e48cd it stopped
with

.. code-block:: text

   eco: scan_in[6]: 0 scan inputs follow u_slot_assigner.k_valid_reg

and both sessions of the fixed scripts print ``eco: 8 scan chains
unchanged``.

=====================================  ======================  ======================
Figure                                 Before the fix          After the fix
=====================================  ======================  ======================
``make revb-scan``                     18 wrong bits, chain 6  0 wrong bits, SHIFT PASS
Cells rewired by change 1              4 (with the hold        3
                                       buffer)
Spare gates, changes 1 and 2           27 and 10               27 and 10
Keep stage at SS                       +21.6 ps                +21.7 ps
In-range register, wrap flag at SS     +44.6 ps, +45.6 ps      +44.6 ps, +45.6 ps
Design setup at SS, hold at FF (func)  +3.2 ps, +3.9 ps        +3.2 ps, +3.9 ps
Base-layer XOR                         43 on M1, 0 below       41 on M1, 0 below
=====================================  ======================  ======================

Shift-mode hold at FF is +2.7 ps after the fix. The four checks read:

.. code-block:: text

   check: 19/0 M1: 1635014 and 1635049 shapes, 41 differences (22 s)
   check: FAIL, base layers differ: 19/0 M1
   check: pass, every change within its gate limit and no cell added, removed, moved or resized
   SHIFT PASS
   check: pass, keep-stage reserve held and spares of every cell left

The XOR failure is the open M1 difference from the VIA12 landing pads of the
rerouted nets and has nothing to do with the scan fix.

Patched sources
---------------

The overlap case was added to ``model/gen_cases.py`` after the patches were
cut, so change 1's hunk of the case list was rejected. Each patch stage was
merged three ways onto the current sources and the patches were cut again.
Bench, change 1 and change 2 now apply with ``--fuzz=0`` and no offset, and
change 2 alone applies with offsets only. The bench then stopped in Verilator,
because the testbench includes ``tb/ocg_harness.svh`` and the revision B
design gave no include folder. ``designs/ocg_revb.json`` now gives
``build/revb/src/tb``. The sign-off design check allows 12 bench runs, which
revision B fills with clip, so ``make revb-bench`` runs overlap beside them.

==============================  ==========================================
Run                             Result
==============================  ==========================================
``make revb-src``               13 cases regenerated, overlap and clip
``make revb-model-test``        24 unit tests pass
``make revb-bench``             13 of 13 runs pass
Throughput, ``workload``        930 records per 1000 cycles
Tile latency, ``latency``       13 cycles
``make revb-synth``             50,086 cells, 8,685 flops
``make revb-fourstate``         FOURSTATE PASS
Sign-off ``design``, ``bench``  14 of 14 and 16 of 16 items pass
==============================  ==========================================

The sign-off lines come from ``signoff run signoff/ocg_revb.toml --only
design,bench -j 4 --out build/signoff-revb-design``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 35 s
   PASS  bench        16 of 16 items passed, 49 s
   figures: bench_records_per_kcycle=930 bench_tile_latency_cycles=13

Not checked
-----------

- No full sign-off run of revision B was made. Only ``signoff run
  signoff/ocg_revb.toml --only design,bench`` was run.
- With the overlap run in the sign-off list the design check failed with
  ``bench/runs: 13 runs (at most 12)``, so overlap is not a sign-off bench
  run of revision B.
- Change 2 alone (``REVB_CHANGES=change2``) was patched but not built,
  synthesized or simulated.
