First entry at once
===================

A tile's first record must leave the east port at most 14 cycles after the
tile's last accepted west beat. On the RTL of commit 2edb4ea it could take 15
cycles in revision A and its derivatives and 16 in ``ocg_fast``, although
every bench run of the time passed, because no tile of the latency run made
the case. These runs found the cause, mended it in every RTL revision and
added the tiles that show it to the latency run.

Cause
-----

A reader started at its first useful word, the first word that holds a key
with an enabled, in-bound candidate for it, and loaded one key a cycle into
its candidate register from the word's first key on. Two kinds of key in its
first words gave it no entry and still took a cycle each:

- a first key with no enabled, in-bound candidate for this reader, when only
  the second key of the word made the word useful,
- a key whose only in-bound candidate a row neighbour writes, such as x = 2
  below a field minimum of x = 3 with a key at x = 3 after it, which the loader
  counted as useful and which gave the reader only a bound entry.

The pipeline table of the specification assumes that the first useful word
gives the reader its first entry at once. Each node waits for both of its
heads, so every such cycle delays the first record. With a tile that ends in
a flush, revision A already uses 13 of its 14 edges and ``ocg_fast`` all 14.

Mend
----

The loader now finds, for each reader, the key that gives its first entry,
and the reader starts there. That key is the first or the second key of the
first useful word, or the first key of the next word when both keys of the
first useful word leave their entries to it. The loader carries each key's
nine field flags (z, y and x, each shifted by -1, 0 and +1, inside the field)
into its write register and combines them at the write with the offset
enables of the slot's shadow. When the first key gives nothing, it decides at
the next write, which shows the next row neighbour. It hands the reader the
start half and the row-neighbour flags that the skipped keys would have left,
so the start key forms exactly the entries that it formed before. Only the
bound entries ahead of a reader's first entry are lost, and they had nothing
to let pass. The speed grade's and the low-power derivative's RTL carry the
same change.

The change adds 141 flops and about 700 cells at depth 8, so the leaf FIFO
depth was chosen again (*Cell count by leaf FIFO depth*, section After the
first-entry change): 7 for revision A and the derivatives on its RTL, 4 for
``ocg_fast``. Each level's floorplan now holds its frozen core, so no die
edge, pin or bump moves.

Runs
----

``make latency`` builds the bench on Verilator for one configuration, runs
``test=latency`` on a case folder of its own and holds every tile to 14
cycles. That folder holds the locked latency run followed by the three tiles
of the first report and a search over 300 small tiles at the field bounds
(*Output coordinate generator verification*, section Latency measurement).
The locked case files of the sign-off bench are unchanged: they were written
into ``tests/cases`` once, the sign-off lock check failed on them, and they
went back to their locked content. The columns give the worst tile over the
317 tiles that produce a first record.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Configuration
     - RTL of 2edb4ea
     - RTL of b1bbc12
     - Pipeline table
   * - Revision A
     - 15
     - 13
     - 13 (12 without a flush)
   * - Revision B, both changes
     - 15
     - 13
     - 13
   * - ``ocg_lp``
     - 15
     - 13
     - 13
   * - ``ocg_ram32``
     - 15
     - 13
     - 13
   * - ``ocg_fast``
     - 16
     - 14
     - 14 (13 without a flush)

On the mended RTL the first of the three tiles (13 keys, ending in a flush)
takes 13 cycles in revision A and 14 in ``ocg_fast``, the second (a flush as
well) 13 and 14, and the third, which needs no flush, 12 and 13. Its first
record carries mask bits 0, 1, 2 and 10, as the model gives.

Outside the project's checks, the same search was run with eight other seeds
(101 to 108) of 700 tiles each on revision A, ``ocg_fast`` and ``ocg_lp``,
5,600 tiles per configuration. Every run matched the model word for word, and
the worst tile took 13 cycles in revision A and ``ocg_lp`` and 14 in
``ocg_fast``. Those seeds are not part of any committed run.

``make throughput`` at depths 2, 4, 7 and 8 gave 924, 927, 929 and 930
records per 1000 cycles, the figures of the RTL before the change at depths
2, 4 and 8. The four-state run, the configuration-hold run (whose probe now
reads the enables from the slot shadow) and the model's unit tests passed.

Not checked here
----------------

The layouts, the sign-off runs, the coverage and the mutants of the mended
RTL come from the release that follows (*Release 1.7*). No proof covers the
start-key logic; the bench and the search above are its only checks.
