r08: the gaps between the macros kept for wires
================================================

Run of the flow of commit 5437178 with one change, which the commit that adds
this record makes the flow's own: soft placement blockages over the gaps
between the macros of each row (``flow/macros.tcl``), leaving a band of 16 um
beside each macro's side pins, as the channels between the rows already had.
The run went from the floorplan through the clock tree at 8 threads, the
short global route of ``make congestion-image``, and the flow's own global
route, which was stopped.

Why: r07's gaps overflowed, and its record traced the nets to the buffer's
patch engines. Tracing the global-route guides of r07 per gap showed that the
wires in the gaps were mostly local: of the 1,751 nets with upright wires in
the gap between macros 3 and 4, 1,101 ran between cells of the buffer placed
inside that gap, and the gap between macros 4 and 5 held most of lanes 1 and
3's own nets. Only 234 nets had pins both south and north of row 1. The
placer had filled the gaps with logic. The r07 record's conclusion, that the
patch engines need an instance of their own, did not hold up against these
figures and is withdrawn here; the RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Placed cells (no taps, fill or decap)
     - 56,154
     - 57,202
   * - Placed cell area
     - 705,892 um2
     - 720,480 um2
   * - Utilization placed (cells and macros over the core)
     - 48.09%
     - 48.33%
   * - Setup WNS after the tree and its repair, func, slow corner
     - +0.04 ns
     - -0.40 ns (one endpoint, the buffer gate's enable)
   * - Hold buffers after the tree
     - 802
     - 811
   * - ``clk`` insertion and skew
     - 5.56 and 1.22 ns
     - 5.47 and 1.16 ns
   * - Global-route overflow, two congestion iterations
     - 11,378 gcells
     - 4,451 tracks in 4,326 gcells
   * - The flow's global route
     - stopped after 30 + 30 extra iterations
     - about 270 to 320 gcells over from its 10th to its 25th extra
       iteration; stopped during the third set of 30

.. image:: ../doc/images/congestion_r08.png

The gaps now run at 44 to 52% of their vertical tracks (81 to 102% in r07) and
no gap overflows. In the short route most of what remains lies over the
macros, where met1 to met3 are obstructed and met4 nearly so: 67 nets, a
third of them in the west column (macros 3 and 6), were routed straight
across a macro. With more iterations the flow's own route moved most of them
away, and its report after 20 extra iterations had 274 gcells over: 126
of them around the south-west corner of macro 6 and the north-west corner of
macro 3, 111 upright in the two channels between the rows (mostly single
tracks next to macro pins), and 21 in the west zone. The nets there are the
port 0 address and control wires of macros 3 and 6, which leave buffers in
the west zone and turn round the macros' west corners to drivers in the pin
bands, and the buffer's and lanes' logic, 1,706 nets in 170 x 220 um at the
west end of the channel between rows 1 and 2, packed to the target density of
0.50.

Next: halos of 20 um (from 8) for room along the macro edges and round their
corners, and a target density of 0.40, in run r09.

The setup miss after the tree is the gating check of the buffer ports' clock
gate, whose enable is the OR of the eight wrappers' port-idle flags, launched
5.3 ns into the tree and carried to the gate beside the clock pin
(14 stages). r06 missed it by 0.11 ns and r07 met it by 0.04 ns.

Two clock-tree experiments ran on r07's placement beside this run, each
through the flow's tree stage with its hooks, at 3 threads: a wire-buffer
distance of 150 um raised the insertion to 7.93 ns and the skew to 1.42 ns,
and sink clusters of up to 100 um (50 by default) gave 5.25 and 1.20 ns
against 5.56 and 1.22. The second is in the flow from run r09.

Global-route figures come from ``flow/global_route_probe.tcl`` and
``flow/congestion_image.py`` (``make congestion-image``) and from the flow's
congestion report after 20 extra iterations. Clock figures come from
``scripts/clock_tree.py`` with placement parasitics.
