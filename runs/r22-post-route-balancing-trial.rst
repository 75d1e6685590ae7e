r22: skew balancing in the post-route stage
===========================================

Run r22 tried skew balancing in the post-route stage on run r18's routed
database (``5_3_fillcell.odb``), with the stage at 4 threads and then the
touch-up. On the stage's own extraction r18's tree read 0.772 ns of skew at
the slow corner, because the drain and ungated clocks' early leaves
(``clkbuf_leaf_drain_13_clk`` to ``_15_clk``, ``clkbuf_leaf_ungated_17_clk``
and ``_18_clk``) had come 0.4 ns earlier than on global route, while the row
clock's latest sinks (3.478 ns) stayed.

In the trial's copy of ``flow/eco_clock.tcl`` the stage, after its port
delays, puts a chain of delay cells ahead of each leaf buffer, or of a tap
whose leaves are all early, whose latest sink leads the tree's latest less
0.40 ns by more than 0.265 ns (a margin of 0.10 ns plus the smallest step).
The chain is filled longest step first from steps measured on the routed
extraction, about 0.1 ns shorter than the placement steps of
``flow/clock_trunk.tcl`` (clkbuf_2 0.165 ns, clkbuf_4 0.213 ns,
clkdlybuf4s15_2 0.360 ns). The net that drives a new cell keeps its
extracted values, so the stage's own repair sees the new arrivals. Two
rounds put in 13 cells, 11 and 2. A target of the latest less 0.55 ns, tried
first, delayed nothing (the largest lead was 0.223 ns), and one round alone
left 0.716 ns.

::

    eco clock: after 13 subtree delay cells: insertion delay 3.478 ns, earliest 2.831 ns, mean 3.116 ns
    eco clock: after repair: insertion delay 3.474 ns, earliest 2.831 ns, mean 3.115 ns
    clock_tree: clk_skew_ns: 0.643 (limit 0.7) ok

.. list-table::
   :header-rows: 1

   * - Slow corner, the stages' final extraction
     - Run r18
     - Run r22
   * - ``clk`` insertion and earliest sink
     - 3.474 and 2.712 ns
     - 3.474 and 2.831 ns
   * - ``clk`` skew
     - 0.763 ns
     - 0.643 ns
   * - Setup WNS, slow corner
     - +0.112 ns
     - +0.098 ns
   * - Hold WNS, fast corner
     - +0.065 ns
     - +0.065 ns
   * - Antenna nets left after the touch-up
     - 0
     - 1 (``net38203``)
   * - Post-route stage time
     - 28.3 min (6 threads)
     - 47.2 min (4 threads)

The stage's setup and hold repair did the same work as in r18. Both the
stage and the touch-up spent all five antenna rounds and left one data net
over its antenna ratio, where r18 left none. Whether the rerouted tap nets
disturbed it, or the thread count (4 against the flow's 6), is not known,
so the change stays out of the flow until the net is explained. The target
and margin were tried on this database only.

Not run
-------

The wire test, the finish stage, sign-off, the hand-off views, skew at the
fast corner, and the unchanged stage at 4 threads.
