Trials of the 256x32-memory derivative
======================================

Each trial was built from the derivative's netlist (49,411 cells,
``FIFO_DEPTH`` 8) on the same floorplan, made by ``make ram32-floorplan`` at
commit 744e0b9: revision A's die, the five channel columns of the first
floorplan with 20.0 um channels, and two M5 strap pairs over every macro.
Trial 1 ran at ``THREADS=8`` in ``build/ram32``. Trials 2 to 4 ran at
``THREADS=6`` in a build folder of their own with the trial's placement
script standing in, and were not taken past placement. The figures are the
flow's own stage reports and ``make ram32-plan-check``, ``make
ram32-classes`` and ``make ram32-band`` run on the trial's database.

Floorplan
---------

With eighteen macros at 7.0 mW and the logic at 26.3 mW on revision A's bump
plan, the floorplan drop read 1.42% on VDD and 1.39% on VSS, under the 2.5%
at which the plan falls back to denser straps over the macro rows, so the
macro rows keep revision A's M5 pitch of 5.4 um. The first strap offset gave
some macros a single pair, because pdngen drops a strap that falls in the
halo of the back-to-back neighbour. At an offset of 1.4 um both pairs lie at
least a halo inside each macro's edges, and every macro takes two pairs of
each rail.

Reader placement
----------------

The plan puts each reader in its own channel, and what the channel's rows
can't hold at the channel's mouth. The plan check holds 90% of each reader's
registers (the cells that flat synthesis names after the reader) to the
channel and the 10 um of band in front of it.

======  ==========================================  ===========  =========  =============  ======================
Trial   Global placement                            Readers in   Band       Setup at       Outcome
                                                    place        density    placement
======  ==========================================  ===========  =========  =============  ======================
1       Revision A's, target density 0.45           0 to 59%     42.0%      -0.5 ps        Classes close, kept
2       Inclusive region over each reader's         99.9%        51.9%      not reached    Detailed placement
        registers, channel and 10 um mouth                                                 failed on 195 buffers
3       Target density 0.70, the channel's plan     46 to 83%    55.3%      +6.9 ps        West column at 0.8%
4       Region over each reader's registers and     92 to 94%    45.1%      -114.5 ps      Classes open
        fan-in cone during global placement only,
        13.08 um mouth
======  ==========================================  ===========  =========  =============  ======================

In trial 1 every channel holds about 38% of its area in cells, near the
block's 40.7%, but the readers lie east of their channels: a reader needs
about 590 um2 after growth, and at the placer's target of 0.45 a channel of
840 um2 holds 378 um2, so each reader spills, and the spill runs along the
rows as well as into the band. The placer treats a region as a fence. In
trial 2 it kept every other cell out of the channels (19 to 27% full) and
put them in the band and the east region (60.8%), and the detailed placer
then could not legalize the repair buffers that global placement had left
inside the regions. Trial 3 packed the cells towards the middle of the die.
Trial 4 assigned each reader's logic by its registers' fan-in cones (about
570 um2 a reader), fenced it during global placement and released the
fences before legalization. The readers then lay in their channels, but the
reader's own word-buffer path, stretched over 55 um of channel and mouth,
read -114.5 ps, the leaf heads to level 2 -49.7 ps, the level 2 loop
-57.2 ps and the write bus -83.1 ps at placement.

Trial 1 is kept, because the plan keeps a floorplan only when its classes
close at placement. Its readers are not where the plan puts them, so ``make
ram32-plan-check`` fails on the nine reader items, and that item stays open.

Paths by class, trial 1
-----------------------

``make ram32-classes`` on trial 1's placed database, at SS with ideal clocks:

==========================  ========  =======================================================
Class                       Slack     Worst path
==========================  ========  =======================================================
West compare                +48.4 ps  ``west_data[23]`` to ``u_west_if.entry0_in_range[0]``
SRAM read                   +37.3 ps  copy 5's low half to its reader's ``word_gaps[7]``
Reader word buffer          +21.5 ps  reader 5
Reader candidates           +59.4 ps  reader 7
Leaf heads to level 2       +7.6 ps   reader 3 to level 2 node 1
Level 1 loop (leaf pop)     +18.1 ps  reader 4
Level 2 loop                +42.5 ps  level 2 node 0
Level 2 to level 3          +66.7 ps
Level 3 loop                +49.8 ps
Level 3 to root             +43.5 ps
Root loop                   +87.0 ps
Root to slot assigner       +59.6 ps
Slot keep                   +21.7 ps  reader 4 to the slot assigner
Slot increment              +59.1 ps
Loader compaction           +17.8 ps
Clock-gate enables          +45.9 ps
Write bus                   +43.4 ps  loader to copy 4's high half ``we_in``
Any                         -0.5 ps   loader to ``u_config.tile_above[31]``
==========================  ========  =======================================================

The west check (``WEST_MARGIN=15``) passed at +48.4 ps on the same database.
