Design review
=============

The plan was reviewed against the requirements alone, before design work, in
passes on ordinary operation, on limits, errors and mode changes, and on the
budgets. Each pass traced concrete cases and kept only faults it could show.
A second review of the plan added cases R2-1 to R2-4. Every fault up to R2-4
was fixed in the plan, and the last column names the test or run of this
project that covers it. A third review, of the designed clock tree, the ECO
room and the planned size, added CR-1 to CR-8; the fix column says which of
them are still open.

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
     - Open. Every level needs a load limit and the budget recomputed at
       those limits, with trunks split so that none runs past about
       2,270 um.
     - run r11's tree stage (3.912 ns) and routed database
   * - CR-2
     - Loads are checked on a bounding-box estimate, but no clock net can
       cross a macro (met1 to met4 are blocked over it). A branch estimated at
       330 fF carried 449 fF.
     - high
     - Open. Estimate on a route round the macro blockages, or check the
       limits after global routing. An estimate with the detour round each
       macro that a connection crosses was tried on two tree versions (run
       r11 T): 4.214 and 3.847 ns insertion after global route, against
       4.026 ns for the committed tree, so neither was kept.
     - run r11's tree stage; the tree trials' global-route checks (run
       r11 T record)
   * - CR-3
     - The plan has no skew budget, and its only balancing step, a smaller
       buffer within a 0.6 ns slew bound, cannot slow the drain clock's early
       subtree, so skew stays above 0.7 ns.
     - high
     - Open. A skew budget per level, with the gates (sdlclkp_4, _2, _1)
       among the cells that the balancing may size.
     - run r11's tree stage (0.767 ns)
   * - CR-4
     - The gates, the root and the trunk buffers stand 20 um into the core at
       the south edge's centre, inside the write S channel, which is closed
       to other logic, and a branch point can fall on a macro (the column
       lanes' branch at 0.6 of the way lands inside macro 5).
     - medium
     - Open. A clock-cell region in write S exempt from the channel
       blockage, and branch points snapped to allowed sites before their
       nets are estimated.
     - run r11's legalization of the tree (``check_placement``)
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
