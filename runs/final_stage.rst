Final stage on the signed-off ECO database
==========================================

The final stage was run with the scripts of commit 11cf182 on a copy of the
ECO database of the signed-off run (commit 1ba2835, *Second full sign-off
run*)::

   make THREADS=1 -o build/flow/eco/ocg.odb final
   make THREADS=1 -o build/flow/eco/ocg.odb pictures

The ``-o`` keeps make from rebuilding the stages before it. The stage took
991 s. It wrote the same database as the signed-off run (SHA-256 beginning
``1582881bb17e9f70``, the hash in that run's sign-off report), and its DEF
and Verilog are byte-identical to that run's. The GDS was not compared with
the signed-off one.

Cause
-----

The earlier final stage loaded both corners and read the functional
constraints before its extraction. The constraints count the port delays from
the register nearest the mean clock arrival, and they pick that register from
the parasitics loaded at the time, which were then the placement estimates.
Once the SPEF was read, the picked register's clock arrived at 436.9 ps at SS,
and the path from ``west_data[55]`` to ``u_west_if.entry0_in_range[1]_reg``
missed by 2.7 ps.

Fix
---

``flow/final/final.tcl`` now only fills the rows, checks the supplies and
antennas, writes the views and extracts the filled layout. Each mode is then
timed at each corner in a session of its own by ``flow/eco/check.tcl`` with
``STAGE=final``, which reads the constraints after the SPEF, as the ECO stage
and sign-off do. The reference arrival for the west ports is then 415.0 ps,
and the same path has +19.1 ps.

==========================  ====================  ==========  ===============
Figure                      Earlier final stage   This run    Sign-off
                            (1ba2835)                         (1ba2835)
==========================  ====================  ==========  ===============
Setup, func, SS             -2.7 ps               +7.0 ps     +6.963 ps
Setup, func, FF             +216.4 ps             +236.2 ps   +236.183 ps
Hold, func, SS              +18.2 ps              +15.3 ps    +15.281 ps
Hold, func, FF              +5.0 ps               +5.0 ps     +5.045 ps
Setup, shift, SS            not timed             +6054.5 ps  +6054.478 ps
Hold, shift, SS             not timed             +11.1 ps    +11.123 ps
Hold, shift, FF             not timed             +5.0 ps     +5.045 ps
==========================  ====================  ==========  ===============

The worst setup path now ends at ``gen_copy[6].u_reader.reads_left_reg``, as
in sign-off. The stage's own lines:

.. code-block:: text

   timing: final func slow setup 7.0 ps (TNS 0.0), hold 15.3 ps (TNS 0.0)
   timing: final func fast setup 236.2 ps (TNS 0.0), hold 5.0 ps (TNS 0.0)
   timing: final shift slow setup 6054.5 ps (TNS 0.0), hold 11.1 ps (TNS 0.0)
   timing: final shift fast setup 6472.4 ps (TNS 0.0), hold 5.0 ps (TNS 0.0)
   clock: core_clk at slow, insertion 354.0 to 430.3 ps, mean 387.1 ps, skew 76.3 ps, port registers within 28.7 ps of the mean (limit 47.2, gen_copy[2].u_reader.word_data[166]_reg/CLK)
   final: summary 672a19e,final,7.0,0.0,5.0,,,14297

The clock report is the same as the earlier stage's. The summary row names
the commit checked out at the time (672a19e, whose final stage scripts are
those of 11cf182). Its row went into ``runs/table.csv`` as the final stage of
run ``second_pass``. The overflow and DRC columns stay empty, because the
final stage neither routes nor checks DRC. The ``second_pass,eco`` row carries
those figures.

``flow/final/summary.py`` was seen to fail once on a timing line with ``n/a``
in place of the hold figure and once on a missing ``timing_shift_fast.rpt``.

Pictures
--------

The three pictures were drawn by ``make pictures`` from this run's database
and GDS. The target was seen to fail once on a final folder without
``ocg.odb`` (ORD-0007).

.. figure:: ../doc/images/ocg_routed.png

   The final layout, drawn by ``flow/final/picture.py`` from the GDS. Logic
   is grey, buffers and inverters orange, registers green and the nine SRAMs
   blue. Fill, tap cells, vias and all wiring are left out. The channels run
   between the SRAMs, the west and east columns lie at the die edges, and the
   band runs across the middle between the two rows.

.. figure:: images/ocg_density.png

   Placement density on a 5 um grid, drawn by ``flow/final/maps.tcl`` with
   the fill removed. The SRAMs count as full. Both maps are drawn again by
   ``make pictures``, and those shown are of release 1.7's build, while the
   track counts below are of the run that this record describes.

.. figure:: images/ocg_congestion.png

   Share of each global-routing tile's tracks on M2 to M7 that the final
   wires and blockages take, drawn by ``flow/final/maps.tcl`` against the
   route stage's capacity (adjustment 0.25). The router routed no net again
   (demand 0 in its report), and the tracks left free fell from 3,130,856 at
   the route stage to 2,379,299. Over the SRAMs only M5 to M7 are free, so
   those tiles read full.

What was not checked
--------------------

The final stage has run only on this copy of the ECO database. The full
revision A rebuild has not yet gone through it. The congestion picture rests
on the router counting the detailed wires as taken tracks, which its report
shows in total but was not checked tile by tile.
