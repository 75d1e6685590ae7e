r06: scan, clock tree and the first global route
================================================

Run of the committed flow of commit bb55174 from synthesis, with NUM_CORES = 8:
``make place``, then ``make finish``, which built the clock tree and was
stopped in global routing. It is the first run with stitched scan chains and a
clock tree, and it shows that the floorplan and the buffer's wiring do not
route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 47,248
   * - Placed cells (no taps, fill or decap)
     - 56,497, against 36,000 planned and the specification's ceiling of
       72,000 (``scripts/cell_count.py``)
   * - Placed cell area
     - 710,488 um2
   * - Utilization at the floorplan, placed, after the tree
     - 44.96%, 48.17%, 48.99% (cells and macros over the core)
   * - Setup WNS, func, slow corner, ideal clocks, placed
     - +0.40 ns
   * - Scan chains
     - 8 on ``clk`` (1,120 to 1,121 flops), 1 on ``pclk`` (60)
   * - Scan flush of the netlist after the tree
     - pass, every chain at its traced length
   * - Four-state reset simulation of that netlist
     - pass, 2,195 checks
   * - ``clk`` insertion and skew, slow corner, over 8,983 sinks
     - 5.50 ns and 1.13 ns, against 3.5 ns and 0.7 ns (miss)
   * - ``pclk`` insertion and skew
     - 0.81 ns and 0.02 ns
   * - Setup after the tree and its repair, func, slow corner
     - -0.11 ns at the gating check of ``u_buffer_gate``
   * - Hold buffers after the tree
     - 658
   * - Idle against full-load standard-cell power (estimate)
     - 5.59 mW against 99.18 mW, 5.6% (8.1% without full-load
       combinational power), limit 15%
   * - Cells in the 200 um square around the column mode select
     - 52.5% after the tree (``scripts/utilization.py --stage placed``)
   * - Global route
     - stopped after 30 extra iterations in overflow

Clock tree
----------

The four unit gates sit beside the clock pin at the centre of the south edge,
each with a clkbuf_16 for the trunk to its branch, and a clkbuf_16 at the pin
drives the root. On the trial netlist of r04 the root buffer and the trunk
buffers took insertion from 7.44 to 5.31 ns and skew from 1.45 to 0.94 ns
(placement parasitics in both): without them the port's buf_4 drove 0.4 pF of
wire to the first branch (1.3 ns), and each gate's own output drove its trunk
with a 1.1 ns edge.

The rest of the insertion is the tree builder's H-tree over sinks spread across
the whole 2.9 x 2.1 mm core from one pin on its south edge: six to eight levels
of clkbuf_16 at 0.35 to 0.5 ns each at the slow corner. The skew is between
sinks on a level-five buffer and sinks behind a further leaf buffer of the same
branch, and between the buffer channels at macro 5 (earliest, 4.37 ns) and
macro 7 (latest, 5.50 ns). The SRAM clock pins arrive at 4.63 to 4.98 ns,
inside the register spread.

The gating check of the buffer gate misses by 0.11 ns, because the gate takes
the clock 3 ns before the registers that launch its enable, across the die
from the core reset synchronizer.

Global route
------------

The flow's global route (met1 to met4, layer adjustments 0.45, 0.35, 0.10
and 0.10) ran 30 extra iterations without clearing its overflow and started
another 30 with the clock nets' non-default rules dropped, and was stopped.
``make congestion-image`` routes the same clock-tree database with the flow's
settings and two congestion iterations (``flow/global_route_probe.tcl``) and
draws the picture and the channel figures below
(``flow/congestion_image.py``). The second row of the first table is the same
route with the layer adjustments lowered by hand.

.. list-table::
   :header-rows: 1

   * - Adjustments met1 to met4
     - Total overflow
     - met1
     - met2
     - met3
     - met4
   * - 0.45, 0.35, 0.10, 0.10 (the flow's)
     - 78,662
     - 35,227
     - 30,255
     - 8,387
     - 4,793
   * - 0.20, 0.20, 0.05, 0.05
     - 50,244
     - 20,944
     - 22,191
     - 3,626
     - 3,483

About 88% of the overflow lies over the macros, where the horizontal and
vertical capacity is zero: nets that find no room in the channels cross the
macros. Traced back through their buffers, the nets of the 400 gcells with the
most overflow are mostly the buffer unit's own logic (114 nets), its port 1
read data (63) and the lanes' patch values (39). The placer put much of each
macro's patch engine, the multiplexers that pick the row port or one of the
five lanes, in the west zone beside the row path (mux4_4 and a221oi_4 cells
at x = 90 to 240 um driving the engine registers of macro 4 at x = 1,100 um),
so the lanes' patch values cross the array to the west and come back. The
engine logic of a macro has no instance of its own that a region could hold
near its channel, because synthesis flattens it into the buffer.

.. image:: ../doc/images/congestion_r06.png

.. list-table::
   :header-rows: 1

   * - Channel
     - Height or width
     - Horizontal mean / peak
     - Vertical mean / peak
     - Gcells over
   * - south (write S)
     - 111.6 um
     - 33 / 107%
     - 7% / full
     - 68
   * - rows 0-1 (read A)
     - 80.3 um
     - 93 / 167%
     - 32% / full
     - 1,418
   * - rows 1-2 (write B)
     - 121.7 um
     - 83 / 150%
     - 31% / full
     - 2,096
   * - north of row 2 (read C)
     - 80.0 um
     - 33 / 106%
     - 15% / full
     - 46
   * - gap 0-1
     - 80.0 um
     - 46% / full
     - 110 / 180%
     - 538
   * - gap 1-2
     - 80.0 um
     - 17 / 91%
     - 68 / 138%
     - 79
   * - gap 3-4
     - 80.0 um
     - 44% / full
     - 118 / 200%
     - 630
   * - west zone
     - 329.8 um
     - 21 / 117%
     - 28 / 131%
     - 39
   * - east zone
     - 406.2 um
     - 15 / 100%
     - 15 / 100%
     - 1

A peak of "full" means wires on a gcell with no free track in that
direction. The read channel between rows 0 and 1 is the fullest, not the write channels,
since the cross-array buses run there, and the gaps on the west side of the
array carry more than their vertical tracks. The channel heights of the plan
(110, 80, 120 and 80 um) and the 80 um gaps are too small for this wiring.
Run r07 tries channels of 100, 170, 200 and 80 um, gaps of 160 um and the
lower layer adjustments.

Netlist checks
--------------

``scripts/scan_flush.py`` and ``scripts/reset_sim.py`` ran on the netlist
written from 4_1_cts.odb: every chain gives its pattern back after its traced
length, and no control output is unknown after either reset.
