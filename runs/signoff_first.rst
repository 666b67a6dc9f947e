First full sign-off run
=======================

The first complete ``signoff run signoff/ocg.toml`` was made on the routed
database of ``make final`` (flow of commit 8c5fac2, RTL of commit 5c00f18),
to find every class of violation. It took 35 minutes on four cores and ended
with::

   SIGNOFF FAIL ocg (not signed off): 24 passed; failed: ir, drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of function, logic and most of layout passed: lock, size,
structure, design, bench, coverage, mutants, gatesim (22 items), equiv, rtl,
crossings, placement, macros, grid, routing, power, lvs, corners,
parasitics, clocks, sdc, constrained, exceptions and goals.

Misses
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Item
     - Figure
     - Tool's line (shortened)
     - Planned fix
   * - ``slack:setup/func/SS``
     - -2.0 ps
     - ``u_west_if.entry0[5]_reg/QN to u_loader.wr_useful[1]_reg/D; 2 of 18161 endpoints miss``
     - sizing ECO on the routed database
   * - ``slack:hold/func/FF``
     - -2.4 ps
     - ``gen_copy[8].u_reader.next_word[6]_reg/QN to gen_copy[8].u_sram.u_ram/addr_in[6]; 4 of 18159 endpoints miss``
     - delay buffers by ECO
   * - ``slack:hold/shift/*``
     - -114 ps (SS)
     - ``rst_n to u_sync.stage1_reg/D; 1 of 18160 endpoints miss``
     - the flow repairs hold in mode ``func`` only; repair mode ``shift`` too
   * - ``electrical:port_buffers``
     - 41 ports
     - ``41 ports meet logic with no buffer or pad between: scan_out[0] ... and 36 more``
     - a buffer at every switching port in the floorplan stage
   * - ``ir:drop/VDD``
     - 3.64%
     - ``25.4 mV at gen_copy[5].u_sram.u_ram``
     - bump arrangement and strap pitch over the macro rows
   * - ``ir:drop/VSS``
     - 3.10%
     - ``21.7 mV at gen_copy[7].u_sram.u_ram``
     - as VDD
   * - ``drc:rule/M4.S.2``
     - 40 markers
     - ``Min. horizontal spacing between M4 : 40nm at (33.95, 86.51) ... stock blocks have none``
     - all inside the SRAMs, which the GDS carries as their LEF abstract
       (a signal pin and a supply rail 24 nm apart); stream the pins without
       the rails, then rerun drc and lvs
   * - ``record``
     - no file
     - runs/signoff.csv does not exist
     - record the figures at the next full run

The floorplan IR estimate (VDD 2.68%) assumed 25 mW of logic power. The
sign-off power check, from the workload run on the final netlist, reads
89.25 mW for the block, SRAMs included, which explains most of the gap.
The drc check ran on 56 of the die's 276 windows and left out 31,443
markers in 18 rules that stock blocks also break.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - -2.0 / +167.4 / +232.4 ps
   * - hold slack, func SS / TT / FF
     - +16.6 / +6.7 / -2.4 ps
   * - hold slack, shift SS / TT / FF
     - -114.3 / -87.8 / -69.9 ps
   * - clock latency, skew, port-register skew
     - 397 ps, 81 ps, 41 ps
   * - clock slew
     - 58.3 ps
   * - die, core area
     - 26,112 um2, 24,651 um2
   * - cell area
     - 7,985.6 um2
   * - power
     - 89.25 mW
   * - wire length
     - 362,820 um
   * - bench figures
     - 930 records per 1000 cycles, tile latency 13
