Throughput at four entries and the loader survivor
==================================================

These runs close three open points of the bench: the throughput figure at
``FIFO_DEPTH`` = 4, the surviving loader mutant and the code that the two
testbenches repeated. The RTL is that of commit 5c00f18 throughout and was
not changed.

Throughput at four entries
--------------------------

The sign-off bench builds the block at its default depth of 8, and a sign-off
bench may not override parameters. The figure of 927 at depth 4 had come from
a copy of the RTL with the default changed. Verilator takes ``-G`` only for
parameters of the top, and ``ocg_tb`` has none, so ``make throughput``
compiles the same ``tb/ocg_tb.sv`` and ``rtl/`` in Icarus Verilog 13.0 with a
second top, ``tests/throughput/ocg_tb_depth.sv``, that holds
``defparam ocg_tb.dut.FIFO_DEPTH``. The bench needed two lines rewritten in a
form that Icarus elaborates (the run name and the seed), and every Verilator
run printed the same lines before and after. ``make throughput`` at commit
c8b6957 printed::

   [throughput] FIFO_DEPTH 4 at the top, 4 in reader 0, 4 in reader 8
   [ocg_tb] workload: 19395 east words checked over 36478 cycles, 1 resets
   [ocg_tb] 33771 merged records from edge 13 to edge 36415
   FIGURE records_per_kcycle 927
   BENCH PASS
   THROUGHPUT PASS: 927 records per 1000 cycles at FIFO_DEPTH 4 (at least 850)

The run took 61 s, so it was added to ``make ci`` and ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Depth
     - Copy of the RTL (before)
     - ``make throughput THROUGHPUT_DEPTH=N``
   * - 8
     - 930 (Verilator bench)
     - 930
   * - 4
     - 927
     - 927
   * - 2
     - 924
     - 924
   * - 1
     - not run
     - 518, fails

The check was seen to fail three ways. ``THROUGHPUT_MIN=928`` ended with
``THROUGHPUT FAIL: 927 records per 1000 cycles at FIFO_DEPTH 4, below 928``.
``THROUGHPUT_DEPTH=1`` passed the bench but ended with ``THROUGHPUT FAIL: 518
records per 1000 cycles at FIFO_DEPTH 1, below 850``. Without ``iverilog`` on
the path the script ended with ``THROUGHPUT FAIL: iverilog stopped with status
127``. The figure meets the target, so ``signoff/pending`` holds no row for
it.

Loader survivor
---------------

The mutation check draws ``u_loader.load_slot`` stuck at 0 in the clear
condition of the slot 0 copy of the loader's useful-bit update
(``rtl/ocg_loader.sv``, line 311). The new run ``test=overlap`` (commit
4ec2457) makes the case that could expose it, a slot 1 tile start on the edge
at which the readers take slot 0, with first useful words that change from
tile to tile. The fault still survives::

   PASS  mutants      2 of 2 items passed, 228 s
           note: survivor 29 (all): rtl/ocg_loader.sv:311: u_loader.load_slot stuck at 0 in 'load_slot == slot', in the logic of u_loader.first_word

To check the argument in *Output coordinate generator verification*, section
Loader survivor, a copy of ``rtl/`` under ``build/experiments/mutant29`` was
changed so that slot 0 clears ``useful`` on every tile start for all nine
readers, and a shadow register kept the correct slot 0 bit. A copy of the
bench counted, at every reader start on slot 0, the starts on the edge of a
slot 1 tile start and the starts that sampled a bit different from the
shadow. All twelve runs passed on that copy:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Run
     - Reader starts on slot 0
     - On a slot 1 tile start
     - Changed bit sampled
   * - ``test=overlap``
     - 369
     - 180
     - 0
   * - ``test=scan``
     - 108
     - 45
     - 0
   * - ``test=config``
     - 180
     - 27
     - 0
   * - ``test=limits``
     - 171
     - 27
     - 0
   * - ``test=random``, seeds 1 to 3
     - 216 each
     - 18 each
     - 0
   * - ``test=reset``
     - 45
     - 9
     - 0
   * - ``test=slots``
     - 324
     - 9
     - 0
   * - ``test=workload``, ``test=latency``, ``test=backpressure``
     - 144, 144, 126
     - 0
     - 0

The copy and its counters are not part of the repository. The fault stays
listed as a survivor because the proof of the check does not decide it.

Coverage and mutants
--------------------

``signoff run signoff/ocg.toml --only bench,coverage,mutants --out
build/mutants -j 3`` at commit 4ec2457 passed all twelve runs, and the same
check with ``design`` added gave the same figures at commit 62ed9d5. The last beats
of ``test=overlap`` that keep two keys while a key is held reach the loader's
flush path, which no run had reached before.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Measure
     - Before (commit 1ba2835)
     - After (commits 4ec2457, 62ed9d5)
   * - Lines
     - 97.9% (594 of 607)
     - 99.7% (605 of 607)
   * - Branches
     - 98.6% (284 of 288)
     - 99.7% (287 of 288)
   * - Mutants, all
     - 29 of 30
     - 29 of 30
   * - Mutants, control
     - 20 of 20
     - 20 of 20
   * - Bench simulation
     - 1.9 s
     - 2.1 s, 1.5 s

The gate-level check, ``signoff run signoff/ocg.toml --only gatesim --out
build/gatesim -j 3`` at commit 4ec2457, passed all twelve runs on the
synthesized and the final netlist (24 of 24 items, ``test=overlap`` from
three random starts and from all ones). Both netlists were copied from the
main build of commit 1ba2835, because no layout was built for these runs.

Shared testbench code
---------------------

The port nets, the ``dut`` instance and the random draw of ``tb/ocg_tb.sv``
and ``tests/fourstate/ocg_fourstate_tb.sv`` now come from
``tb/ocg_harness.svh`` (commit 398b590), and so does the idle drive of the
west port (commit 62ed9d5). All eleven earlier Verilator runs
printed the same lines as before, and the four-state log was the same line
for line. ``make fourstate`` ended with ``FOURSTATE PASS``. The repeated code
inside ``rtl/`` stays, because the RTL is frozen.

Not run
-------

The full ``make signoff`` was not run for these changes, because the layout
stages were not rebuilt. Of ``make ci`` only the function part ran.
``make ci-function THREADS=3`` at commit c8b6957 passed the unit tests, the
four-state run, ``make throughput`` (927) and the sign-off design, bench,
coverage and mutant checks.
