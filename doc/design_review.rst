Design review
=============

The plan was reviewed before any design work, independently of its writing and
against the requirements alone. Concrete cases were worked through it and its
budgets were recomputed, and only faults that could be shown with a failing
case were kept. Findings R1 to R11 come from that review. R12 to R15
are cases found since, handled in the same way. Every fix is now part of
*Output coordinate generator specification*, and no requirement was eased.
The testbench runs named in the last column exist. Where a covering run or
check does not exist yet, the column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Tiles N, N+1 and N+2 arrive back to back with N in slot A. Slot A
       returns to the loader after the readers' last read, and N+2's first
       beat overwrites A's shadow while N's last words are still in the tree.
       N's tail is then judged by N+2's field bounds and core region, so
       records are dropped or take slots that N+2 also gives out.
     - high
     - A slot and its shadow return to the loader only when the tile's end
       entry has entered the slot assigner's keep register, which also carries
       the tile's slot-base value from then on.
     - ``test=config`` (three back-to-back tiles with different core regions,
       and core changes with ``east_ready`` held low across two small tiles).
   * - R2
     - A ``Z_RANGE`` write inside a tile changes the input filter for the rest
       of that tile. In revision B a write between tiles would also clip
       records of the earlier tile still in the tree, at a point that moves
       with ``east_ready``.
     - high
     - A ``Z_RANGE`` write is held pending. Before the next tile's first key
       beat the loader waits until every earlier tile has left the slot
       assigner, then applies it.
     - ``test=config`` (a write inside a tile and one between tiles with
       records in flight). The revision B run of the same test does not exist
       yet.
   * - R3
     - With the tile-end bit carried on the last kept record, the slot
       assigner must hold each record until the next one arrives. A first
       record followed by eight dropped halo records leaves at edge 16 to 21.
       A held odd key also adds a flush write that the latency table left out.
     - high
     - Every tile closes with its own end record, and no record is held back.
       The latency table counts the flush write, 13 edges in the worst case.
     - ``test=latency`` (a first record followed by dropped halo records, and
       a tile with a held odd key).
   * - R4
     - Every key of a tile lies at the field's z maximum. The dz = +1 readers
       find no in-bound candidate but read all 128 words before they end, so
       the root waits until about edge 139. The same holds at the y edge and
       for a (dz, dy) pair with its three offsets disabled.
     - high
     - Each reader reads only from its first to its last useful word and
       writes only its end entry when it has none. A word in that range with
       no in-bound candidate gives a zero-mask bound entry that the nodes
       merge and the slot assigner discards.
     - ``test=latency`` (a tile at the z maximum, one at the y edge, and a
       3x3x1 kernel).
   * - R5
     - A tile whose keys are all removed by the z-range filter writes no word,
       so a handover at its last written word never happens. The next tiles
       are read out of order and the empty tile never gets its end record.
     - high
     - The slot passes to the readers at the tile's last accepted beat with a
       word count that may be zero. The readers of an empty slot write only
       their end entries.
     - ``test=limits`` (an all-filtered tile between two normal tiles).
   * - R6
     - The revision B comparator as an eight-stage AOI222 chain spans four
       spare groups. At SS it takes 403 ps abutted and 580 to 910 ps at the
       planned spacing, against a reserve of 350 ps.
     - high
     - Two MAJx2 chains, built from the two MAJx2 of each of the groups
       near the slot assigner (about 13 um apart), compare one cycle ahead on the record leaving the root. A spare flop
       with an AO22 hold mux keeps the result, so the keep stage gains only
       one AND and reserves at least 60 ps for it.
     - Trial ECO of change 1 at SS on revision A's placed database
       (*Trial ECO of revision B change 1*). It fits in 27 spare gates and, since
       the fix of R15, holds the reserve with 71.3 ps.
   * - R7
     - A group of about 1.4 um2 on a 28 um grid gives 32 groups, about 1% of
       the cell area against the 2 to 3% required.
     - high
     - The group count follows from the cell area, on a staggered grid 20 um
       apart along the rows, with sites reserved before placement.
     - Spare-cell check (area share, reach and contents); ``make place``
       gives 115 groups at 2.61% of cell area, farthest cell 13.2 um
       (*First placement*).
   * - R8
     - The size setting of 96,000 cells lets up to 144,000 synthesized cells
       pass, because sign-off allows 1.5 times the planned size.
     - medium
     - Not adopted. The locked setting is a ceiling at twice the 48,000-cell
       estimate, because synthesis settings alone move the count by half and
       a locked bar that a legitimate mapping crosses cannot be mended. The
       size is held by ``FIFO_DEPTH``, chosen at the first synthesis to come
       nearest 48,000.
     - No test. The cell count is recorded in *Cell count by leaf FIFO depth*
       (49,361 cells at ``FIFO_DEPTH`` 8).
   * - R9
     - A 20 um channel holds two readers and a level-1 node, about 730 flops.
       It runs at 55% at synthesis and 60 to 84% after routing growth, while
       the west and east columns stay under 30%.
     - medium
     - Channels A to D start at 30 um and channel E at 20 um. The widths are
       set from the synthesized reader area so that no channel is denser than
       the block's average.
     - Placement density by channel in the plan check: channels at 38 to
       41% against a block average of 40% (*First placement*).
   * - R10
     - Each macro draws 4 mW over 702 um2 (5.7 W/mm2), and the north row runs
       near 4.4 W/mm2. Scaling by power density from a drop of 1.3% at
       1.6 W/mm2 on 50 um bumps gives an estimate of about 3.5% over the row,
       against 3%.
     - medium
     - The static drop is run at floorplan with the sign-off check's
       resistances and 7 mW a macro (the check adds the specified 4 mW to
       each macro's own power), and the strap pitch is set from that run.
       M8 and M9 go to a 4.0 um pitch, so each pad covers four straps.
     - Floorplan IR run: VDD 1.23%, VSS 1.11%. Sign-off ir at commit 1ba2835:
       VDD 1.18%, VSS 1.10% (*Second full sign-off run*). The first sign-off run,
       on the old grid, read 3.64% and 3.10%.
   * - R11
     - With each node reading and popping its child's output FIFO in the same
       cycle, the 65 to 90 um links to level 3 and the root lie twice in one
       cycle, estimated at 920 to 990 ps on RVT.
     - medium
     - The two-entry FIFO sits at the consuming node. The link carries data
       one way and returns a registered free count.
     - Placed timing at SS of the node-to-node paths: the level-3 link met
       by 3.2 ps and the root link by 5.4 ps with ideal clocks
       (*First placement*). The routed design met setup at SS with 7.0 ps to
       spare after the timing ECO (*Second full sign-off run*).
   * - R12
     - Keys sort by batch first. A tile holds (batch 0, z 40) and then
       (batch 1, z 3) with the field's z maximum at 40. The dz = +1 readers
       ended at once on the first key, so the outputs of the batch 1 key were
       lost.
     - high
     - The early end on the z maximum is replaced by the useful-word range
       that the loader records for each reader (the fix of R4).
     - ``test=latency`` (a second batch after keys near the z maximum) and
       ``test=limits`` (batch changes inside a tile).
   * - R13
     - Field and core minimum (0, 0, 0). Keys (0, 0, 0) and (0, 0, 1) are in
       word 0 and (1, 0, 0) in word 1. Reader (-1, 0) pushed a bound at
       (0, 0, 0) for word 0, which combined with the real record of reader
       (0, 0). Its own real (0, 0, 0) from word 1 then left as a second
       record and took a second slot.
     - high
     - On a tie where exactly one head is a bound, a node passes only the
       bound and keeps the real entry. Two real entries combine, and two
       bounds leave as one.
     - ``test=latency`` (the bound tie at the field minimum).
   * - R14
     - A tile at the field floor holds 200 keys at z = 0 and 56 at z = 1. The
       dz = -1 readers pushed bounds at the field minimum for 100 words before
       their first real entry, and the first record missed the latency limit
       by up to about 100 cycles.
     - high
     - Each reader starts at its first useful word.
     - ``test=latency`` (the field floor case).
   * - R15
     - The trial ECO of change 1 on the placed database. The z-range registers
       (``u_config.z_active``) sit about 120 um west of the slot assigner,
       beside the input filter that also reads them. Each of the 16 operand
       wires to the majority chains then costs about 95 ps, and the keep
       stage goes from +30.9 ps to -64.4 ps at SS.
     - high
     - Fixed in placement, with no RTL change. The z-range registers are
       moved beside the slot assigner after global placement, and the flow
       holds the keep stage 60 ps inside the period. The input filter now
       takes the long wire, and the placed design still meets timing. The
       keep stage has +115.2 ps before change 1 and +71.3 ps with it, with
       no timing exception.
     - *Trial ECO of revision B change 1*.

Compact-outline derivative
--------------------------

The derivative's plan was reviewed in the same way before any trial, with
revision A's figures at hand. Findings D1 to D5 and their fixes are part of
*Output coordinate generator specification*, section Derivative: compact
outline.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - At about 182 um the channel rule asks for about 58 um for channels A
       to D and scales them to about 23 um, and E below its 20 um floor.
       Channel A's rows hold less than its two readers, and the final
       standard-cell density outside the macros comes to about 64%, while
       revision A's placement density setting lies below that.
     - high
     - The die is 15% smaller, not 20%. Every channel is set to 25.056 um,
       each pair of readers spills into the band at its channel's mouth, the
       placement density is 0.60 (the lowest that the placer takes for this
       outline) and the plan check restates its ranges. Every channel is below
       the block's average density at placement.
     - Plan check on trial 1 (*Compact-outline trials*), and the final
       density in *Compact-outline sign-off*.
   * - D2
     - The band keeps its nets per cut over a quarter less length, and its
       hottest tiles already carry about 80% of M2 to M7 in revision A.
     - high
     - A trial must route globally with no overflow and the band within about
       85% on M2 and M3. Not met on M2: trial 1 reads 92.5% in its hottest
       5.4 um window of M2 (revision A 89.3%) and 78.4% on M3, with no
       overflow and 0 DRC markers after detailed routing. A band held to 40%
       density still read 88.1% and failed legalization.
     - ``make compact-band`` on trials 1 and 3 (*Compact-outline trials*).
   * - D3
     - The west input path (+2.4 ps in revision A) is timed from the mean
       clock arrival, so a new tree that clocks the west registers earlier
       against the mean takes its slack away.
     - high
     - The flow times the west inputs 15 ps inside their budget, and the tree
       has a target for the west port registers of 0 to +47.2 ps against the
       mean.
     - ``make compact-west-check`` on the placed and final databases.
   * - D4
     - A centred 50 um bump pattern puts 6 VDD bumps on the narrower die
       against 10, and the chip may place the block at any phase of it.
     - high
     - The drop is run at floorplan over 376 phases and the worst, VDD 1.94%
       at (3, 17) um, is taken for the bump file and sign-off. The straps
       stay as in revision A.
     - ``flow/floorplan/ir_phases.tcl`` of the work tree
       (*Compact-outline trials*) and the sign-off ``ir`` check.
   * - D5
     - Changing only the maximum of revision A's pinned die-area goal would
       leave its minimum above the new maximum, and revision B's reserve and
       MAJx2 stock would be carried over for nothing.
     - medium
     - The derivative's goal is a maximum only, the outline is fixed in the
       specification, and neither the keep-stage reserve nor the MAJx2 stock
       is required. Landing a VIA12 and an M2 stub on every spare pin was not
       adopted and stays a listed weakness.
     - Sign-off ``goals`` of ``signoff/ocg_compact.toml``.

Low-power derivative
--------------------

The low-power plan was reviewed in the same way before any trial, with the
compact derivative's figures and RTL at hand. Findings L1 to L5 and their
fixes are part of *Output coordinate generator specification*, section
Derivative: low power.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - A looser SRAM gate enable ("tile slot active and FIFO not full,
       registered a cycle ahead") misses reads. A reader requests a read
       when its word buffer has room, not its leaf FIFO, so at a tile
       boundary under back-pressure the macro gets no edge for a requested
       read and the loader's write to that copy is lost. A registered enable
       also misses the first read at latency edge 4.
     - high
     - The gate enable is the wrapper's chip enable, and the wrapper asserts
       on every bench run that the two are equal. The gate's buffer replaces
       the ``BUFx12`` that clocked the macro, and the gate hangs on the
       register tree as the macro did.
     - The twelve bench runs on the derivative's RTL (sign-off ``bench``)
       and netlist (sign-off ``gatesim``), and setup at SS at the gates'
       enable pins (sign-off ``slack``).
   * - L2
     - Gating every group of about 16 flops or more would put the leaf FIFO
       head (36 flops) and a node's first entry (60 flops) on enables that
       come out of compare-select-pop, with about 50 ps of setup needed at a
       clock pin that sees the edge earlier than the flops. A gated west
       register would leave the ungated leaves that hold the port-register
       skew.
     - high
     - A group is gated only where its gate enable comes from flops through
       at most two gates. Port registers, leaf FIFO heads and node FIFO
       entries keep multiplexer enables. Each gated group keeps its own load
       condition, and an assertion checks on every bench run that the gate
       is open whenever the group loads.
     - Sign-off ``bench`` (the assertions), setup at SS of every gate enable
       (sign-off ``slack``) and the sign-off port-register skew (``clocks``).
   * - L3
     - ``FIFO_DEPTH`` 4 removes about 860 um2 of cells, so the compact core
       holds about 57% utilization against the plan check's 60 to 63%, and
       the floorplan script, which sizes the core from utilization, would
       shrink the die off the compact outline.
     - high
     - The derivative holds the compact core of 189.216 x 110.160 um and
       takes its plan-check ranges from its own synthesis.
     - ``make lp-plan-check``, seen to fail on the compact derivative's
       placed database (*Low-power trials*).
   * - L4
     - Downsizing every cell with more than 5% of setup slack after routing
       would also take drivers that slew and capacitance repair sized, and
       the compact derivative's first sign-off attempt failed ``electrical``
       on such a net. Logic is already RVT, so only flops and clock buffers
       could move up in threshold, which moves clock arrivals.
     - high
     - Recovery after routing is not taken. The logic between the flops
       draws 1.9 mW of the 26.0 mW outside the macros in ``ocg_compact``, so
       downsizing it could not carry a lever's share (*Low-power baseline*).
     - Sign-off ``electrical`` and ``slack``, and the slack histograms of
       both levels (*Release 1.3*).
   * - L5
     - About 26 mW of 89.05 mW is the SRAM view's clock-pin energy, charged
       on every edge. An exact SRAM gate alone meets the power goal while
       the rest of the block barely moves.
     - high
     - The run record gives the macro power and the rest of the block's
       power apart, and the rest must also fall by at least 15% on the same
       run. The SRAM part of the saving is stated as an estimate on the
       kit's typical-only view.
     - Sign-off power figures of both levels in release 1.3, split by
       ``macro_power_mw`` (*Release 1.3*): the rest of the block fell by
       42.4%.

Speed grade
-----------

The plan of the 1.25 GHz speed grade was read in the same way before any
trial, with revision A's release figures and the kit's SRAM and cell views at
hand. Findings F1 to F3 and their fixes are part of *Output coordinate
generator specification*, section Derivative: faster speed grade.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - Revision A's worst path, ``west_data[22]`` to
       ``u_west_if.entry0_in_range[0]``, keeps 943 - 380 - 28 = 535 ps and
       closes by +2.4 ps. At 800 ps with a 322 ps budget it keeps 450 ps and
       starts about 83 ps short, because the budget's cut of 58 ps is not
       the whole loss, and the draft had dropped the west guard of D3.
     - high
     - The west paths are budgeted at 85 ps, close at placement with ideal
       clocks by at least 15 ps, and their registers are clocked at or after
       the mean. Placement left the compare cone at +3.5 ps on LVT, so
       synthesis puts its 71 cells on SLVT.
     - ``make fast-west-check``, which failed at -85.2 ps on revision A's
       placed database under the speed grade's constraints and passes on
       the speed grade's own (*Speed grade trials*): +28.0 ps at placement
       and the west port registers +10.9 to +20.5 ps after the mean in
       release 1.4, and sign-off ``slack`` on ``west_*`` (the class at
       +22.7 ps, *Release 1.4*).
   * - F2
     - The port-register window is 5% of 800 ps, 40 ps. Revision A measured
       35.9 ps and ``ocg_compact`` 41.6 ps, and the plan rebuilds the tree
       with no target for the window.
     - high
     - The west and east port registers are clocked from ungated leaves of
       their own, tapped from the tree by measured arrival, with a target
       of 25 ps from the mean at SS. A tree change is kept only if the
       window holds after the tree and after routing.
     - The window of every tree trial (*Speed grade trials*) and sign-off
       ``clocks``. In release 1.4 the west and east port registers lay
       +4.4 to +12.5 and -3.3 to -0.9 ps from the mean after the tree,
       within the 25 ps target. The whole window, the chain ends included,
       read 27.7 ps after the tree and 37.1 ps at sign-off, within the limit
       of 40 ps, both set by a chain's first flop behind reader 2's clock
       gate (*Release 1.4*), so for the whole window the target is not met.
   * - F3
     - The latency table uses 13 of 14 edges, five of the six path classes
       lie on the counted path, and the plan chose stages after placement,
       so a second stage would give 15 edges.
     - high
     - A synthesis of revision A at 800 ps with every Vt allowed ranks the
       classes, and the one spare edge went to the SRAM read before the
       first placement trial. The other classes closed at placement without
       a stage.
     - The class run (*Speed grade: paths by class at 800 ps*), the bench's
       ``test=latency`` on the speed grade's RTL (14 cycles) and
       ``make fast-throughput`` at depth 4 (915 records per 1000 cycles).

Other memories
--------------

The plan of the derivative on 256x32 memories was read in the same way before
any trial, with revision A's release figures and the kit's views of both
macros at hand. Findings M1 to M4 and their fixes are part of *Output
coordinate generator specification*, section Derivative: 256x32 memories.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - With 20 um channels, revision A's north and south offsets put
       ``scan_in[2]``, ``[4]``, ``[6]`` and ``scan_out[2]``, ``[4]``,
       ``[6]`` over macros.
     - high
     - The west and east pins keep revision A's order and offsets. The north
       and south pins keep their edges and order and take offsets over the
       west column, the channels and the east region, given in the
       integration guide.
     - ``make ram32-plan-check``: every north and south pin clear of the
       macro spans and every chain end within 15 um of its pin on the
       derivative's placement. With ``scan_in[2]`` moved back to revision
       A's offset by ``ram32/tests/plan/pin_over_macro.py``, the check fails
       on that pin (*Trials of the 256x32-memory derivative*).
   * - M2
     - Revision A's channel rule asks about 40 um a channel, which five
       copies in a row can't have, and a narrow channel spills its reader
       into a band that already reads 89.3% on M2 in revision A.
     - high
     - Channels sized explicitly from the reader (20.0 um), the write bus
       over the macro rows, and a gate of no overflow with the band's
       hottest M2 window no worse than 89.3%. The readers' spill at the
       channel mouths was planned but not reached.
     - ``make ram32-band`` at global route: no overflow, M2 88.0% and M3
       76.5% against revision A's 89.3% and 79.2%, M6 90.0% against 86.8%.
       The level-1 loop and leaf-head classes at placement (+18.1 and
       +7.6 ps) and routed (+26.5 and +10.9 ps), and no DRC marker after
       routing. ``make ram32-plan-check`` fails on the nine readers, which
       lie east of their channels in the kept layout. Of the three other
       placement trials, one did not legalize, one held the readers but
       missed the classes by up to 114.5 ps, and one held neither the
       readers nor a lighter band, so the spill by plan is open.
   * - M3
     - The west input path draws its margin from the tree, and the
       derivative builds a new tree with eighteen SRAM clock pins.
     - medium
     - The west inputs close at placement with ideal clocks by at least
       15 ps, and the west port registers are clocked from leaves of their
       own at or after the mean, reported on every tree run.
     - ``make ram32-west-check``: +48.4 ps at placement, the west port
       registers +4.7 to +10.1 ps after the mean after the tree and +13.0 to
       +21.2 ps at the final stage, and the west compare class at +26.3 ps
       routed.
   * - M4
     - The drop was estimated at 4 mW a macro, not 7.0 mW, so eighteen
       macros would land near 2.8%.
     - medium
     - The floorplan drop runs with the macros at 7.0 mW and the logic at
       26 mW, every macro takes two M5 strap pairs of each rail, and denser
       straps are the fallback above 2.5%.
     - The floorplan drop (1.42% on VDD, 1.39% on VSS), the plan check's
       strap count (two pairs on every macro), and sign-off ``ir`` at
       1.36% and 1.38% with 152.4 mW on the workload.

Floorplan 2 of the memory derivative, and views in sign-off
-----------------------------------------------------------

The plan for a second floorplan of ``ocg_ram32`` and for the hand-off views
in sign-off was read in the same way, with release 1.5's records, the first
floorplan's trials and the macro's pin list at hand. Findings M5 to M8 and
V1 and their fixes are part of *Output coordinate generator specification*,
section Derivative: 256x32 memories, and of the integration guide's views.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M5
     - A 20 um channel and its mouth hold 72 to 79% of a reader at the
       placer's density, yet trial 1 placed 0 to 59% of each reader's
       registers there, so width alone does not explain it.
     - high
     - Floorplan 1's placement is mapped reader by reader before any width
       is set, and floorplan 2 changes only what the map explains.
     - ``ram32/flow/check/reader_map.py`` on release 1.5's placement: the
       word buffer stays at its read pins, while the leaf FIFO, 43% of the
       registers, leaves every channel towards level-1 nodes 37 to 68 um
       east of their columns (*Trials of the 256x32-memory derivative*,
       section Reader map of floorplan 1).
   * - M6
     - A channel filled at the placer's density repeats trial 4's stretched
       reader, and the south row's read pins lie 26 to 42 um from the band.
     - high
     - The south row is flipped (MX and R180), and each reader's word
       buffer, leaf FIFO, candidates and tile settings are fixed before
       global placement, so the reader stays between its read pins and its
       mouth.
     - ``make ram32-floorplan2-plan-check`` on trial 10: every item passes,
       every read-pin group within 16.4 um of the band, the read-pin item
       failing on floorplan 1 as a bad input. The SRAM read, word buffer and
       leaf-head classes at placement: +43.3, -2.9 and -3.5 ps. Not met:
       global routing ends with 517 overflow after 50 rounds, 407 of it in
       the band beside the fixed leaf FIFOs, so floorplan 2 is dropped as
       built. The second attempt (trial 11, the whole reader in its channel)
       routes globally with no overflow but misses setup by 81.2 ps and the
       band gate (M2 95.7% against 88.0%). The third (trials 12 to 16, the
       placer's density at 0.60 and the west interface held beside its
       pins) passes the plan check, every class and the port-register limit
       and routes globally with -2.5 ps of setup after repair, but its best
       trial reads 89.2% against 88.0% in the band, so the readers stay a
       listed miss.
   * - M7
     - A split ninth copy puts reader 4's read pins far apart, on one leaf,
       in an east region with no room.
     - high
     - The split is taken only if the widths need the room.
     - Not taken: the channel rule gives 20.0 um, five copies fit the north
       row beside an 18.1 um west column and a 22.0 um east region, and no
       split was built.
   * - M8
     - Floorplan 1's routed margins are thin, and floorplan 2 moves pins, so
       a floorplan that passes at placement and fails after routing would
       leave no delivered layout.
     - medium
     - Floorplan 1's scripts, pins and offsets stay delivered until
       floorplan 2 passes its own checks and a full sign-off run.
       Floorplan 2 is built in a tree of its own,
       ``build/ram32_floorplan2``, from ``ram32/floorplan2``.
     - Floorplan 1 stays delivered. Trial 10 did not route (517 overflow
       after 50 rounds), trial 11 missed setup by 81.2 ps at global route,
       and the third attempt's best trial (15) reads 89.2% in the band's
       hottest M2 window against 88.0%, so no floorplan 2 layout was routed
       in detail and no sign-off run of it has been made.
   * - V1
     - The views check would run before the views are written, could read
       another level's files, and would leave both revision B
       configurations out.
     - high
     - Each level's sign-off target rewrites its own views from its final
       database before its sign-off run, and each configuration, both
       revision B configurations included, names its own folder in
       ``[[rebuilt]]``.
     - ``signoff run --only rebuilt`` on all seven configurations on copies
       of release 1.5's final databases: PASS, 5 of 5 each. A missing built
       folder, a changed SDC delay and a changed Liberty figure each fail it
       (*Hand-off views*, section Views under the rebuilt check). In release
       1.6's ``make signoff`` it passed 5 of 5 in all seven sign-off runs,
       each after its level's views were written again (*Release 1.6*).
