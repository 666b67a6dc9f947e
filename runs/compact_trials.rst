Compact-outline trials
======================

The derivative's floorplan was judged at floorplan, placement and global route
before any detailed route, against the design review's findings D1 to D4. All
runs used the synthesized netlist of revision A (SHA-256 4875e93f...), four
threads and eight for detailed routing. Trial 1 is the floorplan of
*Output coordinate generator specification*, section Derivative: compact
outline, built by ``make compact-place`` at commit 902e28a's content. Trials 2
and 3 changed one setting each, in worktrees of their own.

==========================  ==================================  ===================
Trial                       Change from trial 1                 Outcome
==========================  ==================================  ===================
1                           None: die 193.536 x 114.480 um,     Chosen
                            channels 25.056 um, density 0.60
2                           Global placement density 0.55       Same placement as 1
3                           Band held to 40% cell density by a  Detailed placement
                            partial placement blockage          fails
==========================  ==================================  ===================

Trial 1
-------

The plan check passes on the placement, and every channel is below the
block's standard-cell density of 50.7%, so none is denser than the average
after growth (D1)::

   check: pass placed utilization 65.6% within 62 to 70%
   check: pass core 189.2 x 110.2 um, aspect 1.72:1 within 1.50 to 2.50
   check: pass channel A at 47.9% within the block average plus growth (58.3%)
   check: pass channel E at 50.2% within the block average plus growth (58.3%)
   check: region band   158.8 x  26.2 um, density  51.2%

=========  ==================  ==================
Region     Trial 1             Revision A
=========  ==================  ==================
A, B       47.9%, 47.7%        39.4%, 39.2%
C, D       48.0%, 48.3%        39.4%, 39.5%
E          50.2%               40.7%
Band       51.2%               40.7%
West       48.1%               36.2%
East       52.7%               39.7%
Block      50.7%               40.4%
=========  ==================  ==================

Revision A's figures are its placed database read by the same check. After
the clock tree, hold repair and fill the standard-cell area outside the macros
is given in *Compact-outline sign-off*.

The west input paths close at placement with ideal clocks by 33.7 ps at SS,
against 15 ps asked (D3). The flow's own bound times them 15 ps inside their
budget, and the check reads them without it::

   check: pass west input paths at 33.7 ps with ideal clocks, at least 15.0 ps (u_west_if.entry0_in_range[0]_reg/D)

The same check fails on revision A's placed database, -0.2 ps on the same
endpoint. The placed setup slack of the whole design is +12.0 ps at SS and
hold +14.7 ps, with ideal clocks.

Global route of the clock-tree database (``make compact-final``, route
stage) has no overflow, 440,385 um of wire against revision A's 465,531 um.
``flow/check/band_usage.tcl`` reads the router's usage of each gcell (wires
plus the tracks that obstructions and the 25% layer adjustment take, over the
raw tracks) and judges the band by its hottest window of 10 by 10 gcells
(about 5.4 um). Single gcells are a few tracks each and reach 100% in both
layouts, so the window is the figure that the review's "hottest tiles" can be
compared with: revision A's band reads 83.7% over M2 to M7.

==========  ================  ================  ================
Band        Trial 1, mean     Trial 1, hottest  Revision A,
layer                         window            hottest window
==========  ================  ================  ================
M2          81.6%             92.5%             89.3%
M3          54.8%             78.4%             79.2%
M4          62.5%             84.8%             88.1%
M5          34.2%             53.8%             50.9%
M6          60.4%             90.9%             86.8%
M7          40.7%             63.6%             63.6%
M2 to M7    70.2%             86.6%             83.7%
==========  ================  ================  ================

M3 is within the review's 85%, and M2 is not, at 92.5% in the window at
(105.3, 69.4) um under channel B's mouth. M6 carries 60.4% of its tracks in
the band against 55.6% in revision A, so more of the write bus runs over the
band on M6. The congestion map shows the hot part of the band between N2 and
N4, where the level-2 and level-3 nodes and the write bus meet
(``runs/images/compact_trial1_congestion.png``, drawn from the placed
database, and ``compact_trial1_density.png``). Detailed routing of this
database finished with 0 DRC markers after 1,425 s.

The static drop at floorplan was run over 376 phases of the bump pattern
(D4). The worst is VDD 1.94% at (3, 17) um, with 6 VDD bumps on the die, and
VSS 1.87% at (28, 7.3) um. The centred pattern gives 1.39% and 1.13%. The
derivative takes the worst phase, and the straps stay as in revision A.

Trial 2
-------

A global placement density of 0.55 would spread the cells further from the
band. The placer raises it to the uniform density of the outline::

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density 0.6000.

The placed database is identical to trial 1's, so 0.60 is the lowest setting
that the placer takes and the derivative uses it.

Trial 3
-------

A partial placement blockage over the whole band (``create_blockage
-max_density 40``, added after the grid) was tried to take M2 demand out of
the band. The placer then raised its target density to 0.75, and detailed
placement failed (DPL-0036) on three west port buffers, which must sit in the
band beside their pins. Its global placement, routed by the band script, read
88.1% in the hottest M2 window and 66.7% on M3, so even with the band at 40%
M2 stays above 85% at this width.

Result
------

Trial 1 is the derivative's floorplan. It meets D1, D3 and D4 and has no
overflow at global route, with M3 within 85% in the band. The band's M2 is
over 85% in its hottest window (92.5%, against revision A's 89.3%), so D2's
M2 part is not met. A band held to 40% still read 88.1%, the M2 demand lies
in the tree's cells and the write bus's pin access rather than in the
band's density, and detailed routing closed with no marker, so the floorplan
was kept and the figure stays listed. The plan check run on revision A's
placed database under the derivative's settings fails once, as it should::

   check: FAIL placed utilization 55.7% within 62 to 70%
   check: FAIL, 1 items

Not run: a trial with the level-2 nodes fenced at the channel mouths, and a
band blockage that leaves the port buffers' rows free.
