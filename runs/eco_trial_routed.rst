Routed trial of revision B
==========================

Revision B was built by ``make revb THREADS=4`` from a copy of revision A's
final routed and filled database (``make final`` at commit 1ba2835, SHA-256
of ``ocg.odb`` starting with ``1582881bb17e9f70``). ``eco/change1.py`` and
``eco/change2.py`` rewired the spare gates, the touched nets lost their wires
and were routed globally in each change session, and ``flow/eco/route.tcl``
routed them in detail on M2 to M7 and extracted them. The scripts are those
of commit 3ef88e7. The change-2 stage was run again after the last edit of
``eco/change2.py`` and gave the same gates and nets.

Each corner was timed in a session of its own with the functional
constraints, propagated clocks and the sign-off derates, by
``flow/eco/check.tcl`` for the whole design and by ``eco/timing.tcl`` for the
reserves. The flow's own keep-stage bound is left out, so every slack is
against the full period of 943 ps.

Reserves
--------

The keep stage has 97.4 ps at SS in revision A, so the specification's 60 ps
reserve holds before the change. Both changes together cost it 38.1 ps, and
no reserve falls short, so revision A needs no fix for timing. Setup slack at
SS and hold slack at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Revision A
     - Change 1 alone
     - Changes 1 and 2, first cut
     - Changes 1 and 2
   * - Keep stage, SS
     - +97.4
     - +62.9
     - +58.7
     - +59.3
   * - Slot counter, SS
     - +115.5
     - +115.8
     - +115.6
     - +115.4
   * - In-range register D, SS
     -
     - +101.7
     - +97.1
     - +97.9
   * - Wrap flag register D, SS
     -
     -
     - +5.8
     - +125.7
   * - Whole design, SS
     - +7.0
     - +7.0
     - -47.0
     - +7.0
   * - Touched nets, hold at FF
     - +14.5
     - +19.7
     - +19.8
     - +19.7
   * - New registers, hold at FF
     -
     - +49.9
     - +50.5
     - +50.1
   * - Whole design, hold at FF
     - +5.0
     - +5.0
     - +5.0
     - +5.1

The revision A and final columns read the 87 nets that the two changes
touch. The change 1 column was a separate run with change 1 alone, and its
hold row covers that change's 65 nets. The per-corner checks of the final
run read:

.. code-block:: text

   timing: eco func slow setup 7.0 ps (TNS 0.0), hold 15.2 ps (TNS 0.0)
   timing: eco func fast setup 234.6 ps (TNS 0.0), hold 5.1 ps (TNS 0.0)
   timing: eco shift slow setup 6054.4 ps (TNS 0.0), hold 11.0 ps (TNS 0.0)
   timing: eco shift fast setup 6470.8 ps (TNS 0.0), hold 4.0 ps (TNS 0.0)

Shift-mode hold at FF is 1.0 ps below revision A's 5.0 ps and still met.

The keep stage's worst path runs from the queue head
(``u_slot_assigner.entry0[22]_reg``) through both MAJx2 chains into
``tile_first``. Change 1 costs it 34.5 ps with routed wires, against 43.9 ps on
the placement estimate of commit bb3533b. The slot counter is not touched by
either change beyond one extra load on ``fire``, ``slot[19]`` and
``slot_plus[19]``.

Change 2, first cut
-------------------

The first cut of change 2 took the accepted status read (the net that clears
``oversize_flag``, the AND4 ``_89591_``) into three gates, two of them 55 to
60 um away. That net arrives 642 ps after the launching edge, and the new
branches took its load to 20.1 fF and its slew to 317 ps:

.. code-block:: text

     3   20.1  316.8  183.9 1068.9 ^ _89591_/Y (AND4x1_ASAP7_75t_R)
     2    5.5   93.4  129.4 1198.4 ^ spare_063_ao22x1_12/Y (AO22x1_ASAP7_75t_R)
     ...
                             -47.0   slack (VIOLATED)   u_config.queue_data[40]_reg/D

The read-back gate now takes the ``ADDRESS_STATUS`` decode, made by two
spare gates beside the read-back mux, and the flag-kept gate stands beside
the AND4, so one local gate joins the late net. Change 2 grew from 8 to 10
gates, and the flag register went from +5.8 to +125.7 ps.

Base layers
-----------

The layout of revision B keeps every cell of revision A: ``make revb-gates``
finds no cell added, removed, moved or resized between any two stages, and
``signoff run --only frozen`` passes ports, pins, pin order, outline,
placement, clock tree, base layers and layer V0 (0 changes each, 91 nets
rerouted).

M1 does not stay as revision A drew it. ``make revb-xor`` finds no difference
on the 29 layers and datatypes below M1 and 142 on M1 (19/0). Every one is a
V1 landing pad: VIA12's M1 rectangle (0.018 by 0.022 um) reaches past the M1
pin at many access points, and the reroute moves the vias of the touched
nets, of the spare tie nets and of a few neighbouring nets that the router
ripped up. On the change-1 run alone, 258 VIA12 were removed and 284 added,
on the touched nets and on four untouched ones (``_00928_``, ``_01159_``,
``net3473``, ``net8308``). The sign-off check reads the same as

.. code-block:: text

   fail layer/M1: 88 changes: _00005_ (VIA12 new at 185.589 44.865), _01159_ (VIA12 new at 202.329 44.739), ...

Routing with ``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``, which
would keep every landing pad inside its pin, was tried on the database of
both changes and stopped in its first pass with DRT-1231 (no access point)
on 29 pins of untouched cells, clock buffers among them. The option can
therefore serve neither revision, and the M1 difference is open.

M1 after the VIA12 hold
-----------------------

With ``via_in_pin_layer M1`` in both revisions, ``make revb-xor`` on the
rebuilt base still found 43 differences on 19/0 M1 and none below it. The
boxes were listed from the two GDS files and mapped to the nets and pins of
both databases. Every one is the M1 pad of a VIA12 (18 by 22 nm), on a net
that the changes touch, and the sliver is the part of the pad outside the
cell's pin (18 by 11 nm, once 18 by 4 nm at the end of a pin). No M1 wire, no
router patch and no tie stub is among them.

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Nets
   * - Revision A pad gone with its net's wire
     - 10
     - tie nets ``spare_048_low``, ``spare_051_low``, ``spare_063_low``, the
       spare flops' scan nets, ``_08104_``, ``_08105_``, ``_16485_``,
       ``_30059_``, ``_39817_``
   * - New pad beside its pin
     - 33
     - 13 on ``eco1_*`` and ``eco2_*`` nets, 10 on tie nets, 10 on the
       spare flops' scan nets and other touched nets

The router's via-in-pin rule holds the via's centre inside the pin, not its
M1 enclosure. The reroute lands VIA12 on an M2 track at the edge of an 18 nm
bar or at the end of a pin, so half of the pad sticks out. Revision A has such
pads too, and they show in the XOR only where a via moves.

Revision B is now routed by ``eco/route.py`` (``make revb``). It reads
revision A's M1 wiring, routes, and compares the two wire by wire against the
cells' M1. A pad of revision A that has no cover is drawn again on the net
that now owns the pin under it, so no floating stub is left. New pads outside
revision A's M1 fail the step. On the database of both changes the
comparison found 33 new pads outside and 10 lost pads, which are the 43 of
the XOR. The first run, in which routing had stopped on an error, showed all
36 revision A pads of the touched nets being put back with nothing left over.

A V1 obstruction on each of the 33 via sites did not move them. The second
routing pass gave the same 33 vias, with 0 DRC markers, so the router does not
treat a block obstruction on V1 as a conflict. The loop was removed again.

.. code-block:: text

   eco: pass 2, 33 M1 shapes outside revision A's M1, 10 of its shapes gone
   eco: 66 V1 sites blocked, 27 nets to route again

``detailed_route -bottom_routing_layer`` stops with DRT-0509 in this build.
``set_routing_layers`` sets M2 as the lowest signal layer, and the router drew
no M1 wire (M1 wire length 0 um).

The M1 target is still not met. Revision B was not rebuilt to the end, so
``make revb-checks``, the revision B timing and ``signoff --only`` were not
run on a new layout. The figures above come from the routing stage of
``make revb THREADS=4`` on the database of both changes. Two ways remain
open. One is to compute the access points with ``pin_access``, delete those
whose pad leaves the pin and route with ``-no_pin_access``. The other is to
splice the routing into the DEF with the pins held. Neither was tried.

M1 with access points inside the pins
-------------------------------------

The new pads that stuck out came from the router's access points. Pin access
prefers points on both track grids, and in this library many pins have short
horizontal M1 arms whose edge lies on an M2 track at an M1 track column. A
VIA12 there has its centre on the pin's edge and half of its pad beside it.
Access points are shared by every instance of the same master, orientation
and track offset, so they cannot be cut back for the touched instances
without leaving the untouched members of the class without access.

``eco/route.py`` now computes pin access in a session of its own and gives
every instance on a net to route an access index of its own before routing
with ``-no_pin_access``. On M1-only pins the new index holds the M2 track
crossings of the pin's vertical bars at which the whole pad lies on the pin,
and the old points whose pad fits. Pins that carry M2 metal, such as the D
and SI pins of the scan flops, keep all their points, because they are
reached on M2 and take no VIA12. The binding cannot list the points of one
class, so they are found by clearing the class in a scratch copy of the
database and seeing which points go. Revision A pads that lose their vias are
still drawn back on the net that owns the pin.

Three things went wrong on the way, all on a trial database of 861 nets cut
from the placed design and routed as revision A. Points on M1 alone for pins
with M2 metal stopped the router with DRT-1231. Replacing the points of whole
classes instead of single instances stopped it with DRT-1231 on the QN pin of
a flop whose arm had lost its points. The router seems to take a pin's points
from inside its routing window only. Points copied without their layer's own
via broke a net (DRT-0206). The route now keeps an old point in any GCell
that a pin reaches and its sites miss, and it copies each point with its
directions and the via of its layer. No old point had to be kept beside a pin
on the rebuilt base.

On the rebuilt base (``ocg.odb`` SHA-256 starting with ``2dc13900ef97980f``),
``make revb revb-checks THREADS=4`` read:

.. code-block:: text

   eco: 86 nets to route, 317 instances given 6405 access points of their own, 0 old M1 points kept beside their pins (2 s)
   eco: 0 M1 shapes outside revision A's M1, 33 of its shapes gone
   eco: 0 M1 shapes outside revision A's M1, 0 of its shapes gone
   eco: 0 DRC markers and 0 antenna violations after detailed routing
   check: 19/0 M1: 1635256 and 1635324 shapes, 0 differences (15 s)
   check: pass, no difference on 30 layers through M1

.. list-table::
   :header-rows: 1

   * - Database
     - Access points
     - New pads outside
     - Revision A pads lost
     - XOR through M1
     - DRC markers
   * - Trial, 40 nets rewired
     - Shared
     - 12
     - 8
     -
     - 0
   * - Trial, 40 nets rewired
     - Own, inside the pins
     - 0
     - 20
     -
     - 0
   * - Trial, 80 nets rewired
     - Shared
     - 18
     - 15
     -
     - 0
   * - Trial, 80 nets rewired
     - Own, inside the pins
     - 0
     - 42
     -
     - 0
   * - Rebuilt base
     - Shared
     - 32
     - 8
     -
     - 0
   * - Rebuilt base
     - Own, inside the pins
     - 0
     - 33
     - 0
     - 0

Lost pads are drawn back before the comparison that fails the step, so none
of them reaches the XOR. The shared row on the rebuilt base is the routing
stage of the previous ``eco/route.py`` alone, run on the same database of
both changes, and was not streamed. Its 32 pads outside would have failed the
step. The trial rows with their own points come from earlier cuts of the
script, which took sites on 18 nm bars only.

More pads are lost with the new points, because more vias move off revision
A's sites into the pins. The drawn-back pads are M1 alone, so the router's
DRC report does not cover them. They restore revision A's M1 exactly, which
the XOR shows.

Revision B timing on the new layout passes at both corners in both modes.

.. code-block:: text

   timing: eco func slow setup 2.4 ps (TNS 0.0), hold 21.7 ps (TNS 0.0)
   timing: eco func fast setup 232.4 ps (TNS 0.0), hold 4.4 ps (TNS 0.0)
   timing: eco shift slow setup 6026.9 ps (TNS 0.0), hold 21.7 ps (TNS 0.0)
   timing: eco shift fast setup 6439.3 ps (TNS 0.0), hold 4.4 ps (TNS 0.0)

The keep stage has +90.3 ps at SS in the rebuilt revision A and +41.5 ps in
revision B, so the changes cost it 48.8 ps on this base against 38.1 ps on the
earlier one. ``make revb-reserve`` passes, and ``make revb-gates`` and
``make revb-scan`` pass as before (37 spare gates, 8 chains with 0 wrong bits).
``signoff`` was not run on this layout, nor was the equivalence check.

Equivalence
-----------

``signoff run --only equiv`` passes 6 of 6 items on the final netlist against
the synthesized netlist of the patched RTL (both changes, synthesized in a
scratch copy from the patches of commit 33c34c0). It first failed on the
trial netlist: ``u_config.wrap_flag_reg`` had no partner, because an idle
spare flop holds 0 like every other spare. With the two new registers renamed
to their spare flops by ``eco/spare_names.py``, it passed.

A second failure came from the change scripts. Signatures of 4096 uniform
random patterns matched the status read to ``_19998_``, a net that also reads
loader registers and differs from it on rare patterns only. The scripts' own
check passed on the same weak patterns, and the equivalence check failed on
the wrap flag and the four read-back registers. Patterns of 8192 bits in
blocks of differing bias now pick ``_48901_``, the net that clears
``oversize_flag``, and both checks pass.

Own checks
----------

=====================  ===============================  ========================================
Check                  Revision B                       Seen to fail on
=====================  ===============================  ========================================
``make revb-xor``      pass, 0 differences through M1   A copy with
                                                        ``u_slot_assigner.counter[0]_reg`` moved
                                                        by one site: differences on every layer
                                                        from 1/0 well to 19/0 M1
``make revb-gates``    pass, 27 and 10 gates            Change 2 with 21 more spare inverters
                                                        wired in: 31 gates, limit 30
``make revb-scan``     pass, 8 chains, 0 wrong bits     ``counter[0]_reg/SI`` tied low: 64 wrong
                                                        bits on chain 5
``make revb-reserve``  pass, 104 of 115 groups          Revision A keep stage edited to 55.0 ps
                       untouched, every kind left       in a copy of the reports
=====================  ===============================  ========================================

The bad copies are written by ``eco/bad_copy.py`` (``move``, ``gates N`` and
``scan``).

Not checked
-----------

- No full sign-off run of revision B. Only ``equiv`` and ``frozen`` were run,
  from a scratch configuration that points ``design`` at a copy of the
  revision B sources.
- The first cut of change 2 and change 1 alone were timed in mode func only.
- Revision A's spare check (``make spare-check``) is not meant for revision B,
  where 37 spare gates no longer sit on their tie nets, and was not run.
