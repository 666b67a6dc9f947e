Output coordinate generator integration
=======================================

The output coordinate generator (``ocg``) is delivered as one hardened block
of 228.096 x 114.480 um in ASAP7, clocked at 943 ps. The chip carries four
instances. Each instance has its west edge abutted to a voxelizer, which
sends it tiles of keys, and its east edge across a routing channel from a
kernel-map builder, which takes its records. Clock, reset and
test pins enter on the north edge and the scan outputs leave on the south
edge. The ports and the protocol are given in *Output coordinate generator
interface* and the internal design in *Output coordinate generator
specification*.

Pins
----

Every signal pin is on M4 on the west and east edges and on M5 on the north
and south edges. The positions below are pin centers.

=====  ====  =====  ==========================================================
Edge   Pins  Layer  Placement
=====  ====  =====  ==========================================================
West   70    M4     ``west_data``, ``west_keep``, ``west_last``, ``west_type``,
                    ``west_valid``, ``west_ready`` at a pitch of 0.192 um,
                    from y = 50.604 to 63.852 um
East   83    M4     ``east_data``, ``east_type``, ``east_valid``,
                    ``east_ready`` at a pitch of 0.192 um, from y = 49.356 to
                    65.100 um
North  13    M5     ``core_clk``, ``scan_clk``, ``rst_n``, ``scan_mode``
                    and ``scan_en`` at a pitch of 0.384 um, from x = 111.756
                    to 113.292 um, over the channel between the north SRAMs.
                    Each ``scan_in[k]`` over the strip of chain k, from x =
                    9.708 to 216.780 um
South  8     M5     Each ``scan_out[k]`` at the x offset of ``scan_in[k]``,
                    clear of the south SRAMs
=====  ====  =====  ==========================================================

Data pins are in bit order from south to north, and the control and
handshake pins lie north of the data. The committed pin order is:

.. csv-table:: Pin order
   :file: ../flow/floorplan/pin_order.csv
   :header-rows: 1

No north or south pin lies over a macro, so no scan port net crosses one.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, not
from the ``core_clk`` pin. The outside delay is what the neighbour may use,
and the block keeps the period less that delay and the 28 ps of setup
uncertainty. Every minimum delay is 0, and hold uncertainty is 8 ps. Cells
and nets are derated by 5% early and late at every corner, and the SRAM by
10%.

==================================================  =====  =======  ======  =====
Ports (mode func)                                   Edge   Outside  Inside  Load
==================================================  =====  =======  ======  =====
``west_valid``, ``west_type``, ``west_last``,       west   380 ps   535 ps
``west_keep``, ``west_data`` (in)
``west_ready`` (out)                                west   380 ps   535 ps  4 fF
``east_ready`` (in)                                 east   470 ps   445 ps
``east_valid``, ``east_type``, ``east_data`` (out)  east   470 ps   445 ps  12 fF
``scan_in`` (in), ``scan_out`` (out)                N, S   283 ps   632 ps  4 fF
==================================================  =====  =======  ======  =====

Every input is driven by a ``BUFx2_ASAP7_75t_R`` in the block's constraints.
``rst_n`` is bounded to 943 ps from the pin to the synchronizer with no hold
check. In mode shift every port is held to 30% of the ``scan_clk`` period
(3,000 ps) from the mean arrival of ``scan_clk``, with 4 fF on every output.

Clocks
------

``core_clk`` (943 ps) is the functional clock. ``scan_clk`` (10 ns) is used
in scan shift only, and the internal mux selects it while ``scan_mode`` is
high. The two clocks are unrelated and physically exclusive, so you must not
time paths between them. Every flop and SRAM is on one tree behind the mux.

The insertion delay inside the block, counted from the ``core_clk`` pin, is:

======  ======================  =======================  ======================
Corner  Shortest to a register  Longest to a register    Mean at the registers
======  ======================  =======================  ======================
SS      314.9 ps                461.8 ps                 364.4 ps
FF      180.8 ps                274.8 ps                 212.2 ps
======  ======================  =======================  ======================

The figures are rising edges from ``make views-a`` (*Hand-off views*), with
no driver on the pin. Your tree must clock the neighbour registers that talk
to ``ocg`` at the block's mean arrival, because the port budgets count from
it. The west inputs must hold for up to 276.9 ps after the clock edge at the
pin at SS, which a neighbour clocked at the mean arrival meets.

Reset
-----

``rst_n`` is asynchronous and active low. The block synchronizes it with two
flops on ``core_clk``, so you can drive it from any source that does not
glitch. It must stay low for at least 4 ``core_clk`` cycles, and
``core_clk`` must run during reset. ``west_ready`` and ``east_valid`` are low
from the third rising edge after ``rst_n`` falls until the third rising edge
after it rises. In ``scan_mode`` the synchronizer is bypassed.

Scan
----

Functional operation needs ``scan_mode`` and ``scan_en`` held low. For
shift, hold ``scan_mode`` and ``scan_en`` high and run ``scan_clk`` at 10 ns.
``scan_en`` is also the test enable of every clock gate. Each chain is stitched
from ``SDFHx1``, which has only a QN output, so a chain of odd length inverts.

=====  ===========  ============  =====  ==============
Chain  Input        Output        Flops  Polarity
=====  ===========  ============  =====  ==============
0      scan_in[0]   scan_out[0]   1,074  not inverting
1      scan_in[1]   scan_out[1]   1,074  not inverting
2      scan_in[2]   scan_out[2]   1,074  not inverting
3      scan_in[3]   scan_out[3]   1,074  not inverting
4      scan_in[4]   scan_out[4]   1,074  not inverting
5      scan_in[5]   scan_out[5]   1,074  not inverting
6      scan_in[6]   scan_out[6]   1,074  not inverting
7      scan_in[7]   scan_out[7]   1,075  inverting
=====  ===========  ============  =====  ==============

The chains hold 8,491 design flops and the 102 spare flops. The SRAMs are
not scanned.

Power
-----

``VDD`` and ``VSS`` are pins on M9. Each rail has 56 straps 1.6 um wide, from
y = 2.151 to 112.329 um. The ``VSS`` straps start at x = 2.36 um and the
``VDD`` straps at x = 4.36 um, each rail at a pitch of 4.0 um.

The block is fed by flip-chip bumps with 16 um pads, placed on a 50 um pitch
for each rail. The two rails are staggered by 25 um in both directions about
the die center (114.048, 57.240 um), which gives ``VDD`` ten bumps and
``VSS`` twelve. You must place the bumps of every instance at these sites,
given in um from the origin of the unrotated block:

=====  =========================================  ===================
Rail   x                                          y
=====  =========================================  ===================
VDD    14.048, 64.048, 114.048, 164.048, 214.048  32.240, 82.240
VSS    39.048, 89.048, 139.048, 189.048           7.240, 57.240, 107.240
=====  =========================================  ===================

The specification allows a static drop of 3% on each rail inside the block,
with 4 mW for each SRAM. Sign-off judges it with ideal sources on the M9
straps under each pad and 7 mW an SRAM, and measured 1.17% on ``VDD`` and
1.06% on ``VSS`` at 88.6 mW in revision A (*Release 1.7*).
The drop in the package and the bumps comes on top of these figures and
belongs to the chip's own budget.

Layers
------

========  ================================================  ================
Layer     Use inside the block                              Over the block
========  ================================================  ================
M1        Cell wiring and followpin rails                   Blocked
M2, M3    Signals, M2 followpin rails                       Blocked
M4        Signals, clock tree, side pins, SRAM pins         Blocked
M5        Signals, clock tree, north and south pins,        Blocked
          straps at 5.4 um
M6, M7    Signals, clock tree, straps at 5.4 and 10.8 um    Blocked
M8        Supply straps 1.6 um wide at 4.0 um               Blocked
M9        Supply straps, the ``VDD`` and ``VSS`` pins       Bump connections
========  ================================================  ================

The abstract blocks every layer from M1 to M9 over the whole outline, so you
can't route over the block. Top-level wires reach the pins from outside the
edge only, and the channel to the kernel-map builder carries the east bus.

Views
-----

``make views`` writes the views of each revision into
``build/views/<revision>/``. The abstract, both timing views and both SDC
files of every configuration are also committed under ``views/``, in a
folder named after the configuration, as the builds of releases 1.5 and 1.6
wrote them.
You take those for the top level. Each level's sign-off target writes its
views again before the sign-off run, whose ``rebuilt`` check fails if a
committed file no longer matches.
The GDS, the netlists and the SPEF files are not committed, so you build
them with the targets below.

======================  ===========================================================
File                    Content
======================  ===========================================================
``ocg.gds``             Copy of the final stage's stream, in which the nine
                        ``fakeram_256x64`` are drawn as their outlines only
``ocg.lef``             Abstract by ``write_abstract_lef -bloat_occupied_layers``
``ocg.v``               Logical netlist, without fill, tap cells and supply pins,
                        for simulation and timing
``ocg_physical.v``      Netlist with fill, tap cells and ``VDD``, ``VSS``
                        connections, for LVS
``ocg_ss.lib``,         Timing views at SS and FF by ``write_timing_model``
``ocg_ff.lib``
``ocg_ss.spef``,        Parasitics by ``extract_parasitics``
``ocg_ff.spef``
``ocg_func.sdc``,       Flattened constraints of each mode by ``write_sdc``
``ocg_shift.sdc``
======================  ===========================================================

=======  ====================  =========================================
Corner   Standard cells        ``fakeram_256x64``
=======  ====================  =========================================
SS       0.63 V, 100 C         Typical view (0.7 V, 25 C)
FF       0.77 V, 0 C           Typical view (0.7 V, 25 C)
=======  ====================  =========================================

The timing views are for mode func only. ``scan_mode`` and ``scan_en`` are
held at 0, so they and ``scan_clk`` have no arcs. Each view is written in a
session of its own corner, after that corner's extraction, from the
functional constraints without their port drivers and loads. Your top then
adds its own drivers and loads. The setup and hold arcs and the clock to
output arcs count from the ``core_clk`` pin when the clock is propagated.

Note that the views carry no on-chip variation, because
``write_timing_model`` ignores the 5% derates. At SS the west inputs keep
84.9 ps of their budget as a black box without a driver, where the flat
sign-off run keeps 2.4 ps with its drivers and derates. Judge the ports at
sign-off with the netlist, the SPEF and the SDC read flat, or derate the
``ocg`` cell yourself. ``VDD`` and ``VSS`` appear in the Liberty as plain
input pins.

The abstract carries no antenna values. Inside the block every input pin
drives one buffer (``core_clk`` drives the clock mux, an ``AO22x1``), and
every output is driven by a ``BUFx2_ASAP7_75t_R``, so each top-level net
meets one gate or one driver at the pin.

The kit has a single extraction rule file, so both SPEF files carry the same
resistance and capacitance. The corners differ only in the cell views. The
SDC files are in ps and fF. Their port delays refer to the clock pin of
``gen_copy[5].u_reader.ring[183]_reg`` in revision A's views, the register
nearest the mean arrival, so they apply only with the block's netlist read
flat. Each revision's SDC names its own reference register.

The SRAM has a typical view only, which serves both corners. The block's
constraints derate it by 10%, and every path through an SRAM (the read is
218 ps in the view) is an estimate at SS and FF, in flat timing and in the
timing views alike.

Revision B
----------

Revision B changes only metal. No cell is added or moved, and the outline,
the pins and their order, the placement, the base layers through M1 and the
clock tree must match revision A's. Two changes are seen at the ports:

==================  ==========================================================
Change              Behaviour
==================  ==========================================================
1, z-range clip     The slot assigner also drops records whose z lies outside
                    ``Z_RANGE``, so clipped records take no slot.
2, wrap flag        ``STATUS`` bit 1 is a sticky flag, set when an increment
                    of the slot counter takes its bit 19 from 1 to 0. The
                    read-back that returns it set clears it, and so does reset.
==================  ==========================================================

The next stepping ships one of two configurations of revision B: change 2
alone (the flag configuration) or both changes, since change 1 waits on its
approval. Each has its own final database and views.

You need new GDS, netlists, SPEF and timing views for revision B. In the
views of release 1.0 its abstract and both SDC files came out equal to
revision A's byte for byte, and its timing views differed from revision A's by
0.2 ps or less at the ports. Revision A is signed off. Neither revision B
configuration is: each sign-off run is open only on the frozen check's M1
item, which counts the VIA12 of the rerouted nets on pins that changed net or
on spare pins, although the layout XOR through M1 shows no difference
(*Release 1.1*).

Compact-outline derivative
--------------------------

``ocg_compact`` is the same block on a die of 193.536 x 114.480 um
(22,155.7 um2, 15.2% less than revision A), for a chip that wants the area
back from its four instances. Its ports, protocol, port budgets, modes and
clocks are revision A's, and its west and east edges keep revision A's length
and pin offsets, so it abuts the voxelizer and faces the channel exactly as
revision A does. Only the north and south pins move:

=====  ============================================================  =====
Edge   Pins and offsets (x in um from the die origin)                Layer
=====  ============================================================  =====
North  ``scan_in[0]`` to ``[7]`` at 9.708, 43.692, 54.684, 101.916,  M5
       113.052, 156.444, 168.252, 182.220, and ``core_clk``,
       ``scan_clk``, ``rst_n``, ``scan_mode``, ``scan_en`` from
       97.692 at 0.384 um
South  ``scan_out[0]`` to ``[7]`` at the offsets of ``scan_in``      M5
=====  ============================================================  =====

The M9 straps keep revision A's pitch and run over the narrower die. The
derivative's static drop was estimated at floorplan at 376 phases of the
50 um bump pattern and is highest at the sites below, where sign-off judged
it, so you may place its bumps at any phase of the pattern:

=====  ==========================================  ==============
Rail   x                                           y
=====  ==========================================  ==============
VDD    49.768, 99.768, 149.768                     49.240, 99.240
VSS    24.768, 74.768, 124.768, 174.768            24.240, 74.240
=====  ==========================================  ==============

Revision B is not carried to the derivative. It holds no keep-stage reserve,
so a metal change on it would need timing of its own.

Low-power derivative
--------------------

``ocg_lp`` has the die, pins, bump sites, ports, protocol, port budgets,
modes and clocks of ``ocg_compact``, so it takes the same place on the chip
and abuts the voxelizer in the same way. It draws less power on the same
workload (*Output coordinate generator specification*, section Derivative:
low power), because its SRAMs and most of its registers are clocked only on
the cycles that use them. Its leaf FIFOs hold four entries, which keeps the
sustained throughput at 927 records per 1000 cycles and the tile latency
table as it is.

In scan shift (``scan_en`` high) every clock gate is open, as in revision A.
The SRAMs are neither scanned nor reset, and their clocks stop in capture
whenever the chip enable is low. The drop at the bump sites above is judged
at the derivative's own power.

Speed grade
-----------

``ocg_fast`` is the full instance for a chip whose sparse-convolution engines
run ``core_clk`` at 800 ps (1.25 GHz). It has revision A's die, pins, edges,
bump sites, modes and protocol, so it takes a full instance's slot and abuts
the voxelizer in the same way. Its neighbours keep revision A's share of the
cycle, so its port budgets are:

==================================================  =====  =======  ======  =====
Ports (mode func)                                   Edge   Outside  Inside  Load
==================================================  =====  =======  ======  =====
``west_valid``, ``west_type``, ``west_last``,       west   322 ps   450 ps
``west_keep``, ``west_data`` (in)
``west_ready`` (out)                                west   322 ps   450 ps  4 fF
``east_ready`` (in)                                 east   399 ps   373 ps
``east_valid``, ``east_type``, ``east_data`` (out)  east   399 ps   373 ps  12 fF
``scan_in`` (in), ``scan_out`` (out)                N, S   240 ps   532 ps  4 fF
==================================================  =====  =======  ======  =====

The budgets count from the mean clock arrival at the block's registers, as
in revision A, and the port registers lie within 40 ps of that mean.
``rst_n`` is bounded to 800 ps from the pin to the synchronizer. Scan shift
is revision A's, at 10 ns.

Each reader registers its SRAM's read word once before its word buffer, so
the tile latency is 14 cycles, one more than revision A's. With leaf FIFOs
of five entries the block sustains 915 records per 1000 cycles on the
workload.

256x32-memory derivative
------------------------

``ocg_ram32`` is the full instance for a chip whose memory set has the
256-word by 32-bit macro and no 256 by 64. Each of the nine SRAM copies is two
``fakeram7_256x32`` on one address, eighteen macros in all:

=====================================  ========================================
Macros                                 Word bits
=====================================  ========================================
``gen_copy[0..8].u_sram.u_ram_low``    31 to 0 of the copy's word
``gen_copy[0..8].u_sram.u_ram_high``   63 to 32 of the copy's word
=====================================  ========================================

It has revision A's die, bump sites, ports, protocol, port budgets, modes,
clocks, tile latency (13 cycles) and throughput, and its west and east edges
keep revision A's pin order and offsets, so it takes a full instance's slot
and abuts the voxelizer in the same way. The north and south pins keep their
edges and order but move over the channels between the macros:

=====  ============================================================  =====
Edge   Pins and offsets (x in um from the die origin)                Layer
=====  ============================================================  =====
North  ``scan_in[0]`` to ``[7]`` at 9.708, 38.652, 75.372, 117.996,  M5
       145.020, 178.044, 204.492, 216.780, and ``core_clk``,
       ``scan_clk``, ``rst_n``, ``scan_mode``, ``scan_en`` from
       111.756 at 0.384 um, as in revision A
South  ``scan_out[0]`` to ``[7]`` at the offsets of ``scan_in``      M5
=====  ============================================================  =====

The committed pin order is ``ram32/flow/floorplan/pin_order.csv``. The
sign-off power on the workload counts 4 mW for each of the eighteen macros
on top of their own view. It measured 151.7 mW against revision A's 88.6 mW,
125.9 mW of it in the macros, an estimate on the kit's typical-only view that
charges both halves of a copy the full clock-pin energy. The drop inside the
block read 1.40% on ``VDD`` and 1.41% on ``VSS`` at the bump sites of
revision A (*Release 1.7*).

Building the views
------------------

==========  ==============================  ===============================  =====================
Revision    Final database                  Built by                         Views
==========  ==============================  ===============================  =====================
A           ``build/flow/final``            ``make final``                   ``make views-a``
B, both     ``build/revb/flow/final``       ``make revb``                    ``make views-b``
B, flag     ``build/revb_flag/flow/final``  ``make revb REVB_CONFIG=flag``   ``make views-b_flag``
Compact     ``build/compact/flow/final``    ``make compact-final``           ``make views-compact``
Low power   ``build/lp/flow/final``         ``make lp-final``                ``make views-lp``
Speed       ``build/fast/flow/final``       ``make fast-final``              ``make views-fast``
256x32      ``build/ram32/flow/final``      ``make ram32-final``             ``make views-ram32``
==========  ==============================  ===============================  =====================

``make views`` builds the views of every revision whose final database
exists, and fails naming the database that is missing. It never starts a
flow stage. ``make views-fast`` builds the speed grade's views in its own
work tree, against its own constraints and budgets, into
``build/fast/views/fast``. ``make views-ram32`` does the same for ``ocg_ram32`` into
``build/ram32/views/ram32``. ``FINAL_a``, ``FINAL_b``, ``FINAL_b_flag``, ``FINAL_compact`` and ``FINAL_lp`` point it at
other folders, and
``THREADS`` sets the thread count of each session. Each target also checks
the views it wrote: it reads the abstract, the timing view and the netlist
back, compares their pins, times the block as a black box against its own
timing view and port budgets at each corner, and times the netlist flat with
its own SPEF and the SDC of each mode. A view that fails to read, or a miss,
fails the target.
