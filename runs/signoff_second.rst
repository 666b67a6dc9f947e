Second full sign-off run
========================

The second complete run, ``make signoff SIGNOFF_ARGS=--record`` at commit
1ba2835 (RTL of commit 5c00f18), rebuilt the layout from the floorplan with the
fixes planned after the first run, ran the project's own checks on the final
database and then ``signoff run signoff/ocg.toml -j 4 --record``. The tool
ran for 37 minutes on four cores and ended with::

   SIGNOFF PASS ocg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv``. No pending row was left.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Item
     - Cause
     - Fix
     - Result
   * - ``slack:hold/shift``
     - ``rst_n`` has no hold check in mode func, so the flow never padded its
       path to ``u_sync.stage1_reg``
     - hold repair with the shift constraints after the tree
       (``flow/cts/shift_hold.tcl``)
     - +11.1 ps at SS, +5.0 ps at FF
   * - ``slack:setup/func/SS``, ``slack:hold/func/FF``
     - a few picoseconds lost in detailed routing
     - timing ECO on the routed database (``make eco``)
     - +7.0 ps setup at SS, +5.0 ps hold at FF
   * - ``electrical:port_buffers``
     - the flow buffered no port
     - ``buffer_ports``, and ``insert_buffer`` on ``scan_mode`` and
       ``scan_en``, before placement repair
     - 0 ports
   * - ``ir:drop``
     - one M9 strap of a rail under each pad, and M8 and M9 at 0.401 ohm
       per square in the check
     - M8 and M9 at a 4.0 um pitch, feed points on every strap under a pad,
       bump phase with 10 VDD and 12 VSS sites
     - VDD 1.18%, VSS 1.10%
   * - ``drc:rule/M4.S.2``
     - the SRAM's LEF abstract streamed as metal, a pin 24 nm from a rail
     - SRAM streamed as an outline-only black box
     - 0 markers beyond the stock classes
   * - ``clocks:slew/func/TT``
     - found on the layout before the ECO: an SRAM clock pin took one leaf to
       61.1 ps
     - the ECO sizes each leaf that drives an SRAM clock pin to ``BUFx12``
     - 52.3 ps (limit 60)

Results
-------

==============================  ====================  ====================
Item                            First run             Second run
==============================  ====================  ====================
Setup, func, SS                 -2.0 ps               +7.0 ps
Hold, func, FF                  -2.4 ps               +5.0 ps
Hold, shift, SS                 -114.3 ps             +11.1 ps
Ports without a buffer          41                    0
IR drop, VDD and VSS            3.64%, 3.10%          1.18%, 1.10%
DRC markers beyond stock        40                    0
Clock slew at TT                58.3 ps               52.3 ps
Port registers off the mean     41 ps                 28.7 ps (limit 47.2)
Power on the workload           89.3 mW               89.2 mW
Utilization, routed             58.5%                 58.0%
Placed cells                    55,045                54,562
==============================  ====================  ====================

Some of the tool's lines:

.. code-block:: text

   slack setup/func/SS 0.006963 ns (at least 0), u_loader.slot_ready[1]_reg/QN to gen_copy[6].u_reader.reads_left_reg/D
   slack hold/func/FF 0.005045 ns (at least 0), gen_copy[6].u_reader.tile_keys[5]_reg/QN to u_loader.last_word[107]_reg/SI
   slack hold/shift/SS 0.011123 ns (at least 0), west_data[54] to u_west_if.entry1[54]_reg/D
   ir drop/VDD 1.1844 % (at most 3), 8.29 mV at gen_copy[7].u_sram.u_ram (95.8, 23.328)
   ir drop/VSS 1.0994 % (at most 3), 7.7 mV at gen_copy[4].u_sram.u_ram (165.96, 91.104)
   clocks port_skew/func/SS/core_clk 0.028691 ns (at most 0.04715), 0 of 321 port registers over
   electrical port_buffers 0 ports meet logic with no buffer or pad between

A sign-off run on the layout before the ECO (same flow, ``make final`` on
the routed database) passed ``ir``, ``drc``, ``electrical`` and ``lvs``, and
failed ``slack`` (setup -3.7 ps at SS on 13 endpoints, hold -2.5 ps on a west
port path at SS, TT and FF) and ``clocks`` (slew 61.1 ps at TT). The ECO stage
then closed both.

Flow stages
-----------

================  ===========  ===========  ==========  ===============
Stage             Setup (ps)   TNS (ps)     Hold (ps)   Time (s)
================  ===========  ===========  ==========  ===============
Placement         +0.2         0            +21.2 (SS)  909
Clock tree        +4.6         0            +4.0 (FF)   500
Global route      -0.1         -0.1         +5.0 (FF)
Detailed route    -3.7         -26.3        -2.8 (FF)   2179 (route)
ECO               +7.0         0            +5.0 (FF)   1794
================  ===========  ===========  ==========  ===============

The placement, tree and global-route figures are the flow's own, which hold
the keep stage 60 ps inside the period. The detailed-route and ECO figures are
the ECO stage's checks, one mode and one corner a session, which match the
sign-off figures.

What was not checked
--------------------

The drc check ran its deck on 56 of the die's 276 windows. The SRAMs are black
boxes in the GDS, so no rule saw metal inside them, and their timing rests on a
typical view only. The mutants check left one survivor, as before
(``u_loader.load_slot`` in the first-word logic). Equivalence compared the
design with ``scan_en`` at 0 only, and the scan chains were checked by the
project's own shift simulation (``make scan-shift``), which passed on all eight
chains of the final database.
