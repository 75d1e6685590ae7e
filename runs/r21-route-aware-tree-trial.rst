r21: a route-aware estimate and balancing on global route
=========================================================

Run r21 tried two changes to ``flow/clock_trunk.tcl`` (commit 90b7cb0) on
run r16's placed database, which equals run r18's, through the clock tree
stage and the flow's global route stage at 2 threads. In run r18 the trunk
``clknet_trunk_buffer_2`` drove branches on both sides of macro 1 and read
440 fF on global route, although the tree's estimate had put it within
300 fF, because each branch's own route was a clear L (design review CR-9).
On r18's latest path a delay cell chosen on placement parasitics stood
below that trunk (CR-10).

With the first change, the estimate of a driven net of up to 16 loads is at
least a spanning tree over the routes round the macros. With the second, the
delay chains are timed on a global route of the legalized tree, with the
flow's layer values and adjustments, and each round's delay cells are routed
by an incremental global route, since ``estimate_parasitics
-global_routing`` gives an unrouted net no wire. The guides and the
adjustments are cleared afterwards, so that the rest of the stage runs as
before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Run r18
     - Spanning tree
     - Spanning tree and balancing on global route
   * - Insertion and skew, placement parasitics
     - 3.373 and 0.367 ns
     - 3.414 and 0.345 ns
     - 3.421 and 0.388 ns
   * - Latest and earliest sink, global route
     - 3.662 and 3.062 ns
     - 3.541 and 3.098 ns
     - 3.535 and 3.096 ns
   * - Worst tree net, global route
     - 440.4 fF (trunk), 0.683 ns
     - 409.1 fF (branch), 0.639 ns
     - 410.6 fF (branch), 0.642 ns
   * - Tree nets over their limit by more than 10%, global route
     - 5
     - 4
     - 6
   * - Delay cells
     - 94
     - 113
     - 86
   * - Setup WNS at the end of the global route stage
     - +0.223 ns
     - +0.354 ns
     - +0.147 ns

With the spanning tree no trunk or gate net is over its limit, but the load
moves to the branches: the tree script reports a worst estimated branch net
of 469.1 fF (``clkbuf_branch_column_8_clk``, pulled in to (761, 74) um by
its trunk), because the trunk merge looks only at the worst estimate of each
pair and its last forced merges leave a far-west group on a trunk that
heads north. The merge must respect the branch limit, or the column clock
needs another trunk, before the change can be kept. Balancing on global
route saves 27 delay cells and 7 minutes of the stage at 2 threads, but
leaves the insertion at 3.535 ns, because the slowest undelayed subtrees
already reach about 3.5 ns on the stage's own route.

Run r18 also showed that global route is a weak guide to the routed skew: its
global route read 0.599 ns and sign-off's extraction 0.763 ns, with the drain
and ungated clocks' early leaves 0.45 ns earlier once routed. Neither change
is in the flow.

Not run
-------

Detailed route, the post-route stage, sign-off, a change to the trunk merge,
and a trace of the setup differences at global route.
