r07: channels and gaps set from the global route of r06
=======================================================

Run of the flow of commit 0dde826 from synthesis through global routing with
the floorplan and global-route settings that r06's congestion picture called
for, given on the command line and in copies of the hook scripts: channels of
100, 170, 200 and 80 um south to north (from 110, 80, 120 and 80), 160 um
between the macros of a row (from 80), and layer adjustments of 0.20, 0.20,
0.05 and 0.05 on met1 to met4 (from 0.45, 0.35, 0.10 and 0.10). The run used
NUM_CORES = 6. The committed flow, which carries these settings since commit
00ff2d5, was then run at 8 threads through the clock tree and gave the same
placed cells and area, the same slack and hold buffers after the tree, the
same clock figures and the same overflow (11,378 gcells), and ``make
congestion-image`` redrew the committed picture unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Placed cells (no taps, fill or decap)
     - 56,497
     - 56,154
   * - Placed cell area
     - 710,488 um2
     - 705,892 um2
   * - Utilization placed (cells and macros over the core)
     - 48.17%
     - 48.09%
   * - Setup WNS, func, slow corner, ideal clocks, placed
     - +0.40 ns
     - -0.07 ns
   * - Setup WNS after the tree and its repair
     - -0.11 ns
     - +0.04 ns
   * - Hold buffers after the tree
     - 658
     - 802
   * - ``clk`` insertion and skew
     - 5.50 and 1.13 ns
     - 5.56 and 1.22 ns
   * - North strip
     - 462 um
     - 310 um
   * - East zone
     - 406 um
     - 246 um
   * - Global-route overflow, two congestion iterations
     - 50,244 gcells (same adjustments), 78,662 (the flow's)
     - 11,378 gcells
   * - Floorplan check, early sign-off on the placed database
     - pass
     - pass

The overflow fell to a seventh. The channels between the rows now run at 39
to 42% of their horizontal tracks (93% and 83% in r06), and what overflows
is vertical, over the middle row: wires from the channel between rows 0 and 1
to the channel above row 1 cross macros 3, 4 and 5 and fill gaps 3-4 and 4-5
(102% and 91% of their vertical tracks), while the west and east zones beside
row 1 use 21% and 13% of theirs.

.. image:: ../doc/images/congestion_r07.png

.. list-table::
   :header-rows: 1

   * - Channel
     - Height or width
     - Horizontal mean / peak
     - Vertical mean / peak
     - Gcells over
   * - south (write S)
     - 97.8 um
     - 27 / 96%
     - 6% / full
     - 14
   * - rows 0-1 (read A)
     - 170.0 um
     - 42 / 100%
     - 17% / full
     - 197
   * - rows 1-2 (write B)
     - 197.6 um
     - 39 / 114%
     - 22% / full
     - 240
   * - north of row 2 (read C)
     - 80.0 um
     - 26 / 94%
     - 9% / full
     - 26
   * - gap 0-1
     - 160.1 um
     - 27 / 91%
     - 82 / 108%
     - 27
   * - gap 1-2
     - 160.1 um
     - 13 / 70%
     - 35 / 117%
     - 2
   * - gap 3-4
     - 160.1 um
     - 43 / 108%
     - 102 / 150%
     - 559
   * - gap 4-5
     - 160.1 um
     - 30% / full
     - 91 / 200%
     - 152
   * - gap 6-7
     - 160.1 um
     - 32 / 90%
     - 81 / 142%
     - 185
   * - west zone
     - 329.8 um
     - 11 / 100%
     - 21 / 100%
     - 1
   * - east zone
     - 246.1 um
     - 11 / 100%
     - 13 / 100%
     - 0

The figures come from ``flow/global_route_probe.tcl`` with two congestion
iterations on r07's clock-tree database and ``flow/congestion_image.py``, as
``make congestion-image`` runs them. The flow's own global route of r07 was
started beside them; its outcome is at the end of this record.

The remaining overflow comes from the same wiring as in r06. Traced back
through their buffers, the nets of the 400 gcells with the most overflow are
the lanes' patch values (74 nets), the buffer's own logic (64) and the row
path's patch values (22): the buffer's patch engines sit between the west
zone and the middle of the array, far from the lanes that feed them. Wider gaps alone would
take the east zone below the lanes' needs, so the next step is in the design:
an instance of its own for each macro's patch engine, which the flow can hold
beside its macro, or a narrower patch bus from the lanes.

The flow's own global route of r07 ran 30 extra iterations without clearing
the overflow, started another 30 with one clock net's non-default rule
dropped, and was stopped, as in r06.
