Design review
=============

The plan was reviewed against the requirements alone, before design work, in
passes on ordinary operation, on limits, errors and mode changes, and on the
budgets. Each pass traced concrete cases and kept only faults it could show.
A second review of the plan added cases R2-1 to R2-4. Every fault up to R2-4
was fixed in the plan, and the last column names the test or run of this
project that covers it. A third review, of the designed clock tree, the ECO
room and the planned size, added CR-1 to CR-8. A fourth review, of the tree
that release 1.4 builds and of the ECO patch's clock leaves, added CR-9 and
CR-11 to CR-14, and run r18's global-route database gave CR-10. Tracing
trial r22's antenna net (run r23) gave CR-15 and CR-16, and run r24 gave
CR-17 and CR-18; runs r26 and r27 changed CR-10, CR-16 and CR-17. Bench
cases written from the interface specification's input rate and reread
rules gave CR-19 and CR-20, two faults of the RTL, run r28's post-route
stage gave CR-21, run r29's ECO flow CR-22 and trial r30t's ECO flow
CR-23. The fix column says which of them are still open.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A core reset under output backpressure closes the drain's clock gate,
       so the skid buffer is never reset and ``out_valid`` stays high. At
       power-up gated units keep random state.
     - high
     - Every gate is held open while the synchronized reset is asserted, and
       every gated register keeps its reset inside its enable.
     - bench run ``core_reset`` (case a), four-state reset simulation of the
       netlist after the clock tree (``scripts/reset_sim.py``, run r06)
   * - DR-2
     - An access in the first cycle after a one-cycle APB reset completes on
       the core's still-high acknowledge of the previous access.
     - high
     - After its reset the bridge raises no request until it has seen the
       acknowledge low.
     - bench run ``apb_reset``
   * - DR-3
     - A two-cycle core reset during an acknowledged APB write lets the core
       see the held request again and execute the write twice.
     - medium
     - The core stretches its reset to 16 cycles, the bridge ends a waiting
       access with ``apb_pslverr`` on the synchronized core reset, and the
       core executes a request only after seeing it rise from low.
     - bench run ``core_reset_apb``
   * - DR-4
     - A receiver that frames by ``out_last`` merges an SDS cut off by a core
       reset with the next one.
     - medium
     - ``out_first`` marks word 0 of every SDS, and the interface states how a
       truncated SDS is recognised.
     - bench run ``core_reset`` (case a)
   * - DR-5
     - A core reset withdraws a pending reread, and a late ``rr_ack`` meets an
       idle reread unit.
     - low
     - A core reset discards queued rereads, and ``rr_req`` stays low after it
       until ``rr_ack`` has been sampled low.
     - bench run ``core_reset`` (case b)
   * - DR-6
     - The macro Liberty limits addr0, wmask0 and addr1 to a 0.04 ns
       transition, which no sky130hd driver meets at the slow corner, so
       repair stops on all 176 pins.
     - high
     - The flow reads a run-time copy of the Liberty with 0.15 ns in place of
       0.04 ns on those pins, a buf_8 placed next to each pin meets it, the
       SDC's design limit of 0.75 ns holds them at sign-off, and the pins are
       listed as macro pins with the reason in the sign-off configuration.
     - placement run of the trial netlist, sign-off electrical check
   * - DR-7
     - addr1[8:7] and addr1[6:2] sit at the port 0 end of the macro, far from
       the read channel.
     - medium
     - The port 1 address register sits at the port 0 end, and those pins
       count in the write channel's budget.
     - global route of run r06 with its congestion picture (the port 0
       side is not where the overflow lies)
   * - DR-8
     - Two columns of four macros and five channels are taller than the core.
     - high
     - Three unrotated rows of three, three and two macros.
     - floorplan run (legal macros), and the global route of run r09, the
       first without overflow (r07 and r08 overflowed until the gaps and
       halos were kept for wires)
   * - DR-9
     - With five to seven lanes, a lane that holds a column for 60 cycles
       cannot take one every 8 x COLUMN_LANES cycles, and input stalls.
     - medium
     - Each lane separates its syndrome and Chien stages and scans two rows a
       cycle below eight lanes.
     - bench run ``workload`` (throughput figure), lane unit test at 5 and 10
       lanes, cycle budget in the plan
   * - DR-10
     - A write channel faces twice the pins of a read channel but was the
       narrowest.
     - medium
     - Channels sized from the global route (run r06): read A 170 um, write B
       200 um, write S 100 um and read C 80 um, with 160 um gaps, since the
       buses between the lanes, the row path and the wrappers load the
       channels between the rows more than the macro pins do.
     - global-route congestion picture of each channel (run r06): the read
       channel between rows 0 and 1 is the fullest (93% mean) and the 80 um
       gaps and channels overflow; run r07 with the new heights and gaps
       takes the overflow from 78,662 to 11,378 gcells, r08 keeps logic out
       of the gaps, and r09 with 20 um halos routes without overflow; its
       picture shows the channels between the rows at 44 and 45% of their
       horizontal tracks
   * - R2-1
     - A column or row whose syndromes mislead the solver into a locator of
       lower degree than its length passes a degree-based check with eight
       wrong bytes.
     - high
     - L is the length register of the Berlekamp-Massey algorithm, and the
       root count is compared with L (plan, Decoding).
     - model tests, bench run ``limits`` (S1-only row and column)
   * - R2-2
     - A short APB reset clears the held address and data of a request the
       core has already taken, so the core writes zero, and a late
       acknowledge completes the next access early.
     - high
     - The held address, data and direction have no reset, and the bridge
       stretches its reset to 8 ``pclk`` cycles with ``apb_pready`` low.
     - bench run ``apb_reset``
   * - R2-3
     - After a core reset alone, the decoder's own SDS count restarts at 0 and
       every reread names the wrong SDS.
     - medium
     - ``in_sds`` is sampled with ``in_first``, kept with the region and
       returned on ``sts_sds`` and ``rr_sds``.
     - bench runs ``core_reset`` and ``reread``
   * - R2-4
     - A full reread queue has no rule, so a failed SDS can lose its reread.
     - medium
     - Four entries, one reserved for each SDS when it starts, and a first
       word is held with ``in_ready`` low until an entry is free.
     - bench run ``reread``
   * - CR-1
     - The tree's 3.33 ns budget takes the tap at 250 fF and the trunk at
       300 fF, below the tap's limit and with no limit on the trunk. For taps
       at the north-west of the row path, 3,053 um from the gates, the trunk
       carries about 400 fF and the path sums to 3.60 ns.
     - high
     - Built from release 1.4: limits of 50, 300, 300, 250 and 100 fF on
       gate, trunk, branch, tap and leaf, and the budget recomputed at them
       (plan, Derivation of the tree). Shared trunks escape the estimate
       (CR-9).
     - run r11's tree stage (3.912 ns) and routed database; run r18's tree
       stage (worst estimates 48.8, 299.8, 333.2, 249.9 and 99.9 fF)
   * - CR-2
     - Loads are checked on a bounding-box estimate, but no clock net can
       cross a macro (met1 to met4 are blocked over it). A branch estimated at
       330 fF carried 449 fF.
     - high
     - Built from release 1.4 for one load: the estimate adds the largest
       detour of a load round the macro outlines. An estimate with the
       detour round each macro that a connection crosses had been tried on
       two tree versions (run r11 T, 4.214 and 3.847 ns after global route
       against 4.026 ns) and dropped. The check after global routing is not
       built (CR-9).
     - the tree trials' global-route checks (run r11 T record); run r18's
       global route (3 tree nets over their limit by more than 10%)
   * - CR-3
     - The plan has no skew budget, and its only balancing step, a smaller
       buffer within a 0.6 ns slew bound, cannot slow the drain clock's early
       subtree, so skew stays above 0.7 ns.
     - high
     - Built from release 1.4: a skew budget per level, and chains of
       delay cells ahead of early buffers at four levels. The gates are not
       sized, and the chains are timed on placement parasitics (CR-10).
     - run r11's tree stage (0.767 ns); run r18 (0.367 ns at the tree
       stage)
   * - CR-4
     - The gates, the root and the trunk buffers stand 20 um into the core at
       the south edge's centre, inside the write S channel, which is closed
       to other logic, and a branch point can fall on a macro (the column
       lanes' branch at 0.6 of the way lands inside macro 5).
     - medium
     - Partly built from release 1.4: branch, tap and leaf points are
       snapped out of the macros with their halo and out of the write S
       channel before their nets are estimated, but a cell can still lie
       partly inside the channel (CR-13). The gates, the root and the
       trunks stay in write S, where the flow places them by script.
     - run r11's legalization of the tree (``check_placement``); run r17's
       tree stage
   * - CR-5
     - The ECO adds flops to existing leaves of a frozen tree, but the tree
       fills leaves to 24 sinks and 100 fF, so a leaf that holds an anchor
       flop group may have no room.
     - high
     - Open as designed: no leaf was capped and no such check was built.
       Since commit f343dae the ECO's patch script hangs each new flop on
       the leaf of the nearest sink of its own unit and places it beside
       that sink. In run r13 (flop at its leaf's centre) 23 clock pins of
       the ECO were over 150 ps at typical (worst 175.81 ps); in run r14
       none was (worst 126.17 ps, the base's own). No leaf's load was
       measured against 84 fF.
     - sign-off check ``clocks`` of the ECO revision, runs r13 and r14
   * - CR-6
     - A new flop 53 to 60 um from its leaf adds about 15 fF of wire and pin,
       not 4 fF.
     - medium
     - Open as designed: no budget of 15 fF was set. The patch script now
       places each new flop beside an existing sink of its leaf (commit
       f343dae), so its wire runs from that sink rather than from the leaf's
       centre; run r14's ECO had no clock pin over 150 ps at typical.
       The added capacitance per flop was not measured.
     - sign-off check ``clocks`` of the ECO revision, run r14
   * - CR-7
     - The Size table and the ECO room's table give different synthesized
       counts for the same units (column solver 8,013 and 8,431).
     - low
     - The Size table is run r10's synthesis (commit b5267b0) and the ECO
       room's base column is that of commit fe239de, whose buffer change
       moved the mapping of other units; each table now names its source.
     - plan, Size and ECO room
   * - CR-8
     - The Size subsection cites a ceiling of 72,000 cells that the
       requirements do not state.
     - medium
     - No fault: the ceiling is the specification's limit for sign-off
       (the size check's cell limit), which the review was not given.
     - sign-off check ``size``
   * - CR-9
     - The tree's estimate takes the pins' bounding box plus the detour of
       one load, so a trunk shared by branches on both sides of a macro is
       taken as one wire. ``clknet_trunk_buffer_2`` drives branches at
       x = 1,045 um and x = 1,917 um, west and east of macro 1, whose routes
       share no wire: estimated within 300 fF, 440 fF on global route
       (``clknet_trunk_column_4`` 347 fF, ``clknet_branch_row_5`` 347 fF).
     - high
     - Open. A spanning tree over the routes round the macros for nets with
       few loads, so that no trunk is shared across a macro, and a check of
       the limits after global route. No clock-tree-stage and global-route
       trial of the fix was run for release 1.5 (trial r21 tried the
       estimate alone and overloaded the branches), so the tree is as in
       release 1.4.
     - run r18's global-route database (``clknet_trunk_buffer_2`` carries
       its latest sink)
   * - CR-10
     - The early subtrees are slowed on placement parasitics, which know
       no macro, so a subtree below an underestimated net is slowed as
       well: on run r18's latest path (3.662 ns on global route) a
       clkbuf_2 delay cell (0.353 ns) stands ahead of
       ``clkbuf_tap_buffer_40_clk``, below ``clknet_trunk_buffer_2``.
     - high
     - Open for the tree, whose delay cells are still chosen on placement
       parasitics. The post-route trim of early subtrees on the routed
       extraction (plan, Trim of early subtrees), in the flow since commit
       a615776, corrects it after routing: 13 delay cells took skew to
       0.643 ns in both revisions of release 1.5 (run r27).
     - run r18's global-route database; the trim in runs r24 and r27
   * - CR-11
     - The ECO patch's room test counts the keys of a leaf's record (four)
       rather than its registers, so no leaf is ever full: run r16's patch
       put 8 flops on ``clknet_leaf_ungated_41`` (22 to 30 sinks, 102.5 fF
       routed).
     - medium
     - Fixed in commit 7cfb74c: the patch counts the leaf's registers and
       stops when no leaf of the flop's clock has room.
     - run r18's ECO patch; the patch stops with ``--leaf-sinks 1`` on run
       r16's databases
   * - CR-12
     - The targets are given with on-chip variation, but the plan never
       said which skew is judged. Late against early arrivals (0.95 derate)
       spread further: 0.682 ns on run r17's global route, against 0.394 ns
       late against late.
     - medium
     - The plan defines insertion and skew on the late arrivals, as judged,
       and ``make clock-tree`` prints the latest late against the earliest
       early arrival as well (commit dbe4a24).
     - ``make clock-tree`` on run r18's databases
   * - CR-13
     - Buffer points are snapped to a keepout's edge as the cell's origin,
       so a cell can lie inside the write S channel:
       ``clkbuf_branch_column_0_clk`` to ``_2_clk`` stand 4.2 to 6.9 um
       inside it, and five more cells 1.9 um.
     - low
     - Open. Snap the cell's outline, and check the tree cells against the
       channel after legalization. No trial of the fix was run for release
       1.5, so the tree is as in release 1.4.
     - run r17's tree stage
   * - CR-14
     - The derivation's figures do not match the tree as built. A gate
       drives six trunks (55.1 and 55.4 fF routed on the row and column
       gates, at the allowance), column trunks drive three branches, the
       root stage takes 0.312 ns rather than 0.288 ns, 2,298 sinks pass
       seven or eight cells, 422 of 737 leaves are under 60 fF, and the
       gates spread by 0.172 ns against a budget of 0.05 ns.
     - medium
     - The plan now gives the tree as built and marks the skew rows that
       nothing holds.
     - plan, Clock tree and Derivation of the tree
   * - CR-15
     - The post-route stage and the touch-up passed with as many nets over
       their antenna ratio as their input held, so trial r22 passed with
       ``net38203`` left over, which the flow's routed input had carried.
     - high
     - Fixed in commit 1728f69: any net left over its antenna ratio fails
       the stage.
     - ``flow/eco_wires_test.tcl`` (case ``antennas_left_from_input``,
       which the old check passed)
   * - CR-16
     - The antenna rounds only add diodes, and the router joins a new diode
       to the net away from the pin's own metal island, so a pin can stay
       over its ratio through every round: ``u_buffer/_6736_/C`` stayed at
       469.86 against 400 with ten diodes, and after a full new route of
       its net (run r23).
     - medium
     - Fixed in commit f7cbffb for pins that the stage's routed input
       already holds over their ratio with a diode on the net: the stage
       gives such a cell the smallest larger size whose gate area covers
       the ratio with 15% to spare, before its first detailed route
       (``eco_input_antenna_resize``). In run r24 and trial r26t that is
       ``u_buffer/_6736_`` (or4_1 to or4_4); ``patch_value[69]``'s scan
       flop has no larger size and keeps its diodes. A pin that a later
       round leaves over its ratio still gets diodes only: the resize
       between rounds (``RSD_ANTENNA_RESIZE=1``) stays off (CR-17).
     - trial r26t (no net over its ratio after four rounds, with the trim);
       run r23's resize trial on r22's output; without the trim, diodes
       alone cleared it in the fourth round (runs r18, r23u, r25)
   * - CR-17
     - A cell resized by ``swapMaster`` between detailed routes keeps the old
       cell's pin access: in run r24 the legalizer moved the wider or4_4 one
       row up, and the router joined its four inputs where the or4_1's pins
       had been, with no violation reported. Sign-off's routing, LVS and
       parasitics checks failed on the four nets; the stage's own checks
       (router violations, antennas, slacks) passed.
     - high
     - Avoided, not cured. A new cell of the larger size in place of the
       swap (commit fa046da) left the same four nets open (run r23w). The
       resize of the stage's input pins (CR-16) now runs before the
       stage's estimates and before any detailed route of the session
       (commit f7cbffb; a first try after the estimates, commit a615776,
       stopped run r26 with EST-0104 at the next clock buffer). With it,
       trial r26t on r26's routed input legalized the or4_4 with the stage's
       other 55 changed cells, unrouted its five nets with the rest, and
       sign-off's routing, parasitics and LVS checks passed on the result.
       That agrees with the cause given before, the router keeping its own
       copy of the design from its first call in a session, but does not
       prove it: the resize between two detailed routes was not run again,
       and it stays off unless ``RSD_ANTENNA_RESIZE=1``. The stage's own
       checks still do not look for open nets; sign-off's routing and LVS
       checks do.
     - run r24's base sign-off; run r23w; trial r26t (sign-off's routing,
       parasitics and LVS checks)
   * - CR-18
     - The touch-up stage's early exit, for an input with no slack short and
       no data net over a limit, used ``return`` at the top of a script,
       which fails there. No run had reached it until run r24's ECO flow,
       which stopped on it.
     - medium
     - Fixed after run r24: the stage ends with ``exit 0`` there.
     - the touch-up rerun on run r24's ECO repair database
   * - CR-19
     - Six row errors in every row of an SDS that follows an SDS with F = 8
       at the full input rate. Each macro's port 0 had one read-modify-write
       of five cycles, so a row's six patches needed 30 of its 40 cycles
       while the previous SDS's column patches claimed a patch every 8
       cycles. The row Chien unit held the next row, the row solver held the
       syndrome hand-off, and the next group overwrote it: rows were output
       uncorrected and ``sts_corrected_rows`` was short. The plan's cycle
       budget counted no port 0 time for patches.
     - high
     - Two patch slots on each macro's port 0, each patch written in the
       cycle its read data returns, and a port 0 budget in the plan (Cycle
       budget).
     - bench run ``workload`` (case ``patching``), in both revisions
   * - CR-20
     - Reread entries were kept as a queue and freed only at its head, so an
       SDS that passed, or was dropped, behind an unacknowledged reread kept
       its entry, and a new SDS waited at the input for the acknowledge.
     - medium
     - Each entry is freed at its own event (no reread needed, truncation,
       acknowledge), and requests keep SDS order.
     - bench run ``reread`` (two parts with ``rr_ack`` held low)
   * - CR-21
     - The post-route stage's antenna rounds route each net that
       ``repair_antennas`` gives a diode, or leaves without its wire,
       globally again on its own, and that incremental global route ignores
       the clock nets' layers (met3 and met4). In run r28 a round with a
       10% ratio margin routed 46 nets again where one was over its ratio;
       clock branch net ``clknet_branch_buffer_8`` was over its ratio after
       that round's detailed route, took 11 diodes in the next, and came
       back with 754 um of met1 and 516 um of met2 in place of 822 um of
       met3 and 525 um of met4. The latest ``clk`` sink moved from 3.434 to
       3.476 ns, and the stage stopped at its insertion check.
     - medium
     - Fixed in part in commit 3c6ff35: the stage's rounds use no ratio
       margin, and a clock net that a round leaves without its wire takes
       back its guides from before the round, with the new guides within
       two gcells of its new or moved cells (``eco_route_antennas``). The
       ECO repair's rounds do the same since commit f74ba7a. Still open: a
       clock net that gets diodes keeps them. In trial r29t (r28's routed
       input, margin 10 as before) the branch net came back on met3 and met4
       with its 11 diodes, and the latest sink still moved 10 ps, to
       3.444 ns, over the stage's 5 ps bound.
     - run r29 (one round, one diode on a data net, no clock net routed
       again, insertion 3.431 ns); trial r29t; run r30's ECO repair (9 and
       1 diodes where r29's margin of 10 gave 68 and 3, two leaf clock nets
       given their guides again)
   * - CR-22
     - The touch-up repairs only the nets over a limit on its input's
       extraction, then routes them again, and the reroute can put an
       untouched neighbour over: in run r29's ECO flow it buffered six nets
       and left ``g_lane[1].u_lane/eco_net_20``, which carries an antenna
       diode, at 0.76 ns of slew against 0.75 ns, and the flow stopped.
     - medium
     - The ECO's touch-up runs in two passes, each in a session of its own
       (commit 89374f2): the first may leave no more nets over a limit than
       its input had, the second must leave none. The base's touch-up keeps
       one pass, and a third pass is not provided for.
     - run r29's ECO flow (the second pass buffered the one net)
   * - CR-23
     - The buffer for a net over its slew limit goes halfway along the
       straight line from the driver to its loads' centre, moved along it
       off the macros, and beside the driver when the line lies on a macro
       from 0.2 to 0.8 of the way. The buffer then leaves the whole route
       round the macro to itself: in trial r30t's ECO touch-up all five
       buffers stood beside their drivers, 812 to 899 um from their loads,
       and ``g_lane[0].u_lane/net41590``'s buf_16 east of ``g_macro[7]``
       drove its one load 860 um west at 0.80 ns of slew, after either pass,
       and the flow stopped. In run r29's ECO flow the same five buffers
       stood at the same places and the route happened to pass.
     - medium
     - Fixed in commit 60304c2: such a buffer goes to the point off the
       macros, on a 10 um grid within 400 um of the net's box, whose longer
       Manhattan distance to the driver and to the loads' centre is the
       least (``eco_detour_point``), which lies in a channel round the
       macro. A net whose loads lie within 100 um of its driver keeps the
       buffer beside it. Still open: a net gets one buffer a pass.
     - run r30's ECO touch-up (five buffers with 598 to 649 um on the
       longer side, none over a limit after the first pass); trial r30t
