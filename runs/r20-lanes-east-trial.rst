r20: the column lanes fenced in the east
========================================

Run r20 placed run r16's database (``3_2_place_iop.odb``, commit 9c6b89f's
flow) again with the flow's timing-driven global placement at 3 threads,
once as it stands and once with the column lanes fenced where the plan
had put them, and routed each globally with two congestion rounds. In the
placement that every release carries, 55% of the lanes' cell area sits in
the west zone.

The east case used two exclusive regions of one box each, since the placer
takes a region of several boxes as their bounding box: lanes 3 and 4 in
(2,745.74, 10.88) to (2,935.26, 1,803.36) um, lanes 0 to 2 in (1,902.56,
1,289.28) to (2,745.28, 1,803.36) um, with a 20 um strip at the east core
edge left for the output port buffers. The placer subtracts every channel
blockage in the core from each region's free area and then stops
(GPL-0307), so in the trial's copy of the flow the nine channel blockages
were replaced by fixed cells during global placement and restored before
the checks, in both cases. The rerun of the present case differs from r16's
own ``3_3_place_gp.odb`` by 2.9% in wire length and 0.8 ns of setup at
global route, the spread of a rerun.

Results
-------

.. list-table::
   :header-rows: 1

   * - Measured at global placement
     - Lanes west
     - Lanes east
     - Lanes and drain east
   * - Signal net wire length (HPWL)
     - 4,154,171 um
     - 4,802,916 um
     - 4,809,885 um
   * - Global route wire length
     - 5,760,816 um
     - 6,518,147 um
     - 6,577,832 um
   * - Global route overflow (GCell edges)
     - 6,025
     - 45,924
     - 42,830
   * - Worst GCell usage, horizontal and vertical
     - 1.16 and 1.27
     - 1.47 and 1.41
     - 1.37 and 1.45
   * - Setup WNS, slow corner, placement parasitics
     - +1.089 ns
     - -2.133 ns
     - +1.237 ns
   * - Setup WNS, global route parasitics
     - -0.619 ns
     - -2.714 ns
     - +0.061 ns
   * - Column gate sinks, centroid and farthest from the clk pin
     - 1,550 and 3,245 um
     - 2,500 and 3,320 um
     - 2,476 and 3,327 um

The fence shortens the lanes' own nets by 15% (992,044 against 1,164,991
um), whose registers keep more than 1 ns of slack either way. With the lanes
alone fenced, the drain loses the east edge that holds its output pins and
the path from ``out_ready`` misses by 2.13 ns. The fenced placements stopped
at an overflow of 0.19 by the placer's divergence check, because its timing
repair buffers belong to the top level and cannot enter a region (4,881 of
them stood inside the boxes). Without timing-driven placement both cases
converged, and the east case still had 5.8% more wire length and 6,637
against 4,674 overflowing edges.

The lanes stay unfenced, and the plan (section Floorplan) now says where
they are.

Not run
-------

A converged global route (a 30-round route was stopped after 14 minutes),
detailed placement, the clock tree, sign-off and a second seed.
