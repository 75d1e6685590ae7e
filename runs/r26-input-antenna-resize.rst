r26: the trim with the input antenna resize, a failed release run and its stage trial
=====================================================================================

Run r24 showed that the post-route trim of early subtrees meets ``clk``
skew, but its antenna net (``net38203``, pin ``u_buffer/_6736_/C``) was
cleared only by resizing the or4_1, and the resize, between two detailed
routes of the stage's session, left four open nets (design review CR-17).
Commit a615776 moves the resize to the stage's routed input: a pin that the
input already holds over its ratio with a diode on its net gets a larger
cell before the stage's first detailed route, and the trim is on by
default.

Run r26: ``make release`` on commit a615776
--------------------------------------------

``make release`` from a clean clone of commit a615776 with an empty build
folder, started at 21:54 UTC beside run r25 (each flow at its pinned
thread counts). The flow up to the post-route stage repeated run r25 (and so
r18). The post-route stage read the input's antenna report and resized one
cell, as meant:

::

    eco: input antenna pin u_buffer/_6736_/C at 1.17 of its ratio, 5 diodes on net38203
    eco: input antenna pin g_lane\[2\].u_lane/patch_value\[69\]$_DFFE_PP_/SCD at 3.82 of its ratio, 5 diodes on g_lane\[2\].u_lane/net40786
    eco: antenna pin u_buffer/_6736_/C at 1.17 of its ratio: u_buffer/_6736_ (sky130_fd_sc_hd__or4_1) replaced by u_buffer/_6736__eco_antenna (sky130_fd_sc_hd__or4_4)
    eco: antenna pin g_lane\[2\].u_lane/patch_value\[69\]$_DFFE_PP_/SCD: no size of sky130_fd_sc_hd__sedfxbp has 0.6991 um2 of gate area, diodes only
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco_route.tcl, 97 EST-0104

The resize ran after the stage's estimates from its incremental global
route, as a new cell, and the stage's first clock buffer (``insert_buffer``
in ``clock_buffer_nets``) then stopped on the new cell's nets, which had no
estimate. The stage's own comment on the clock drivers' resize gives the
same fault for ``replace_cell`` after the estimates. The release script
reported the base flow failed after 101 min and every later step not run,
and exited 1.

Commit f7cbffb resizes those cells by ``replace_cell`` beside the clock
drivers' resize, before the estimates and the incremental global route, and
so still before any detailed route of the session.

Trial r26t: the stage of commit f7cbffb on r26's routed input
-------------------------------------------------------------

In r26's clone, with ``flow/eco_procs.tcl`` and ``flow/eco_route.tcl`` of
commit f7cbffb copied in, the post-route stage ran on r26's
``5_3_fillcell.odb`` at the flow's six threads, then the touch-up, the
flow's finish and GDS steps, ``signoff run signoff/rsd.toml -j 4 --only
routing,parasitics,lvs``, and ``make clock-tree`` on that run's slow
extraction. (A first ``make finish`` in that clone began the flow again from
synthesis, since the failed release had recorded no stamps; it was stopped
in the floorplan, which rewrote none of the routed results.)

::

    eco: antenna pin u_buffer/_6736_/C: u_buffer/_6736_ from sky130_fd_sc_hd__or4_1 to sky130_fd_sc_hd__or4_4
    eco:    1.9 min: resized 1 cells of input antenna pins
    eco clock: subtrees round 1: 11 buffers delayed by 11 cells
    eco clock: subtrees round 2: 2 buffers delayed by 2 cells
    eco: legalized 56 new or resized cells
    eco: unrouted 5 nets, 105 nets without wires in all
    eco: after repair: setup WNS 0.097 ns slow, 4.110 ns fast, TNS 0.000 ns, hold WNS 0.344 ns slow, 0.065 ns fast, ...
    eco clock: after repair: insertion delay 3.474 ns, earliest 2.831 ns, mean 3.115 ns, port registers -0.284 to +0.336 ns from the mean (0 beyond 0.40 ns), ...
    eco: detailed route left 0 violations after 4 antenna rounds

Nets over their antenna ratio after the stage's first detailed route and
each round: 6, 1, 1, 1, 0. The first six were two tree nets
(``clknet_tap_drain_3``, ``clknet_tap_ungated_14``), three data nets and
``patch_value[69]``'s scan input, which has no larger size and was cleared
by diodes; ``u_buffer/net29551``, new in the first round, was over in three
rounds before diodes cleared it. ``net38203`` was over in none of them. The stage took
35.5 min, the touch-up 10.5 min (it buffered the one data net left over a
limit, ``u_buffer/g_macro[6].u_sram/net40355``, and ended at setup
+0.097 ns slow and hold +0.065 ns fast on its extraction).

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Run r24 (resize between rounds)
     - Trial r26t (resize of the input)
   * - Sign-off ``routing``
     - FAIL, 4 open nets at ``u_buffer/_6736_``
     - PASS, 6 of 6
   * - Sign-off ``parasitics``
     - FAIL, the same nets
     - PASS, 3 of 3
   * - Sign-off ``lvs``
     - FAIL
     - PASS, 10 of 10
   * - ``clk`` insertion, ``make clock-tree``, sign-off's slow extraction
     - 3.474 ns
     - 3.474 ns
   * - ``clk`` skew, same
     - 0.643 ns
     - 0.643 ns
   * - Earliest sink, same
     - 2.831 ns
     - 2.831 ns
   * - Latest late against earliest early, same
     - 0.913 ns
     - 0.913 ns
   * - Tree cells of ``clk``
     - 1,049
     - 1,049

The other sign-off checks were not run on r26t; run r27 runs them all.
r26t is a trial in a clone whose two flow files were changed by copy, not a
build from a commit, so nothing here is signed off.
