r19: the clock root at four positions
=====================================

Run r19 built the clock tree of ``flow/clock_trunk.tcl`` (commit 90b7cb0)
from four root positions on run r16's placed database, at the clock tree
stage at 3 threads, and measured each with ``scripts/clock_tree.py`` on
placement parasitics and, after the flow's global route without its repair,
on global-route parasitics, as run r17 did. The clk sinks' centroid is at
(1,423.7, 1,478.9) um, inside macro 7.

For each candidate the clk pin was moved with ``place_pin`` as
``flow/pins.tcl`` places it, the four gates beside it, and a copy of the
flow placed the root, trunk and match buffers inward from the pin's edge.
The rest of r16's placement was kept (``check_placement`` passed). Today's
position, run the same way, gave a ``4_1_cts.odb`` with the sha1 of run
r17's and repeated r17's figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Slow corner
     - South edge, x = 1,482.81 um (today)
     - North edge, x = 1,423.93 um
     - South edge, x = 1,423.93 um
     - West edge, y = 1,478.66 um
   * - Farthest sink, route round the macros
     - 3,422 um
     - 3,170 um
     - 3,481 um
     - 3,925 um
   * - Insertion and skew, placement parasitics
     - 3.373 and 0.367 ns
     - 3.383 and 0.337 ns
     - 3.421 and 0.325 ns
     - 3.468 and 0.346 ns
   * - Insertion and skew, global route
     - 3.415 and 0.394 ns
     - 3.408 and 0.334 ns
     - 3.605 and 0.527 ns
     - 3.566 and 0.440 ns
   * - Worst tree net slew, global route
     - 0.531 ns
     - 0.613 ns
     - 0.830 ns
     - 0.593 ns
   * - Setup WNS after the stage, at global route
     - +0.513, -0.196 ns
     - +0.801, +0.365 ns
     - +0.311, -0.538 ns
     - +0.238, -0.294 ns
   * - Hold buffers added by the stage
     - 424
     - 379
     - 477
     - 417
   * - Tree cells, of which delay cells
     - 1,036, 94
     - 1,065, 146
     - 1,045, 98
     - 1,135, 148

The north root brings the farthest sink 252 um nearer, but its latest sinks,
the buffer clock's beside macro 0, hang on one branch of 392 fF
(``clknet_branch_buffer_0``, 0.613 ns of slew), whose stage takes 0.84 ns.
Its insertion therefore equals today's. It lowers the skew by 0.06 ns, and
its gate row lies 0.69 ns of data path nearer the worst setup path, the
enable of ``u_buffer_gate`` from ``g_lane[0].u_lane/solve_valid``. A move of
59 um along the south edge raised the insertion by 0.19 ns after global
route, so one run per position cannot separate roots that lie within a few
tens of picoseconds.

The clk pin stays at the centre of the south edge. The plan's section Root
position gives the figures and what a move would change.

Not run
-------

Placement again with the pin moved, the global-route repair, detailed
route, extraction, sign-off, the other corners, the ECO revision and
repeat runs. North's over-limit branch was not mended.
