r09: halos of 20 um and a density of 0.40; the first global route without overflow
===================================================================================

Run of the flow of commit 103b47e (the gap blockages of r08, halos of 20 um
instead of 8, a target placement density of 0.40 instead of 0.50, and sink
clusters of up to 100 um in the clock tree) at 8 threads, from synthesis
through the GDS (about four hours in all: synthesis to the tree 55 minutes, 23 of them
in global placement, global route 21 minutes, detailed route and its antenna
rounds 2 hours 40 minutes, finish 8 minutes). Synthesis was unchanged and gave the same netlist as r08.

Why: r08's own global route levelled off at about 270 to 320 overflowing
gcells round the west corners of macros 3 and 6 and at the west end of the
channel between rows 1 and 2 (see the r08 record). The wider halos give the
wires that turn round a macro's corner room beside it, and the lower density
spreads the logic that had packed at that channel's end.

A second placement ran beside it as a fallback, in a scratch folder from the
same synthesis: halos of 20 um, a density of 0.50 and the placer's
routability mode. Its placement took 26 minutes (15 without the mode), its
setup slack after the tree was -1.05 ns (the buffer gate's enable), and its
short route overflowed in 1,704 tracks; its own global route had 3 gcells
over after 30 extra iterations when it was stopped, since this run had
already routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Placed cells (no taps, fill or decap)
     - 57,202
     - 57,524
   * - Placed cell area
     - 720,480 um2
     - 722,145 um2
   * - Utilization placed (cells and macros over the core)
     - 48.33%
     - 48.36%
   * - Setup WNS after the tree and its repair, func, slow corner
     - -0.40 ns
     - -0.03 ns (one endpoint, the buffer gate's enable)
   * - Hold buffers after the tree
     - 811
     - 502
   * - ``clk`` insertion and skew after the tree (placement parasitics)
     - 5.47 and 1.16 ns
     - 5.26 and 1.36 ns
   * - Short global route, two congestion iterations
     - 4,451 tracks over
     - 2,149 tracks over, none on met1 or met3
   * - The flow's global route
     - stopped, about 270 to 320 gcells over
     - no overflow after 22 extra iterations (270 s)
   * - Setup WNS after global-route repair (global-route parasitics)
     - not reached
     - +0.03 ns
   * - Detailed route
     - not reached
     - no violation after 14 iterations (105 minutes), then four antenna
       rounds, each rerouting the touched nets to no violation
   * - Cells in the final database (no taps or fill; diodes counted)
     - not reached
     - 65,093, of which 4,937 antenna diodes
   * - Utilization routed (cells and macros over the core)
     - not reached
     - 49.29%
   * - ``clk`` insertion and skew, routed (the flow's extraction)
     - not reached
     - 5.34 and 1.57 ns
   * - Scan flush of the final netlist
     - not run
     - 9 chains (8 x 1,120-1,121 and 60), pass
   * - Four-state reset simulation of the final netlist
     - not run
     - pass (2,195 checks)
   * - Idle against full-load standard-cell power (estimate)
     - not run
     - 5.1%

.. image:: ../doc/images/congestion.png

The picture is the short route of r09's tree database (``make
congestion-image``). What it shows over the macros, upright wires straight
across them, is the short route's two iterations; the flow's route moved
them all into the gaps. At its 15th and 20th extra iterations one gcell was
over, next to macro 2's read pins, and none at the end.

After global routing the flow's repair inserted 218 buffers and resized 180
cells for slew and capacitance, met setup, and added 51 hold buffers. The
antenna repair (five rounds with a 30% margin on the ratio) inserted 363
diodes and left 19 nets over the ratio with the margin and 4 without it.

Detailed routing spent most of its time in its first three iterations
(52,075, 28,686 and 25,943 violations); from the tenth on, one tile held the
tail (4 to 7 minutes an iteration on one thread), and the 14th ended with
none. The router's antenna check then found 109 nets over the ratio; the
flow's repair added diodes and rerouted them, and further rounds found 12, 4,
1 and 0, each rerouted to no violation. The final database holds 4,937
antenna diodes in all.

The figures after routing come from the project's scripts on
``6_final.odb``: ``scripts/cell_count.py``, ``scripts/utilization.py
--stage routed``, ``scripts/clock_tree.py`` with the flow's own
``6_final.spef``, ``scripts/scan_flush.py``, ``scripts/reset_sim.py`` and
``scripts/idle_power.py`` (all cells at the typical corner, since the SRAM
has only a typical model, and register activity from the RTL: an estimate).
The routed picture is ``doc/images/routed.png`` (``make routed-image``).
The full sign-off run on this database had not ended when this record was written.
