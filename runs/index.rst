Runs
====

RTL freeze: the RTL was frozen at commit b5267b0, and runs r06 to r10 build
that RTL. Commit fe239de changed it for two setup misses of r10's sign-off
report, and run r11 builds that RTL. Commit 341800c changed it for two
faults that failing bench tests showed (design review CR-19 and CR-20), and
runs r28 to r30 build that RTL. The die outline in the plan is
fixed. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit and its run record.

Each row is one flow run. Timing is setup slack at the slow corner in func
mode. Cells count standard cells in the database without taps, fill and decap.
Figures that involve the SRAM macros rest on their typical-only Liberty and
are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area
     - Record
   * - r01
     - 82a760d (8 lanes)
     - synthesis
     -
     -
     -
     -
     -
     - 67,328 / 64,674 / 51,238
     - 609,348 um2 (first setting)
     - r01-first-synthesis.rst
   * - r02 A
     - 82a760d
     - detailed placement
     - +1.35 ns
     - 0
     - not run
     - not run
     - not run
     - 75,001
     - 732,091 um2
     - r02-trial-placement.rst
   * - r02 B
     - 82a760d
     - detailed placement
     - +1.13 ns
     - 0
     - not run
     - not run
     - not run
     - 56,195
     - 708,321 um2
     - r02-trial-placement.rst
   * - r03
     - b5267b0
     - detailed placement
     - +0.74 ns
     - 0
     - not run
     - not run
     - not run
     - 56,382
     - 709,507 um2
     - r03-placement-default-abc.rst
   * - r04
     - 346ad41 (RTL b5267b0)
     - detailed placement
     - +1.13 ns
     - 0
     - met (fast corner, ideal clocks)
     - not run
     - not run
     - 75,009
     - 735,375 um2
     - r04-sram-pin-drivers.rst
   * - r05
     - 7f8919e
     - detailed placement
     - +0.80 ns
     - 0
     - not run
     - not run
     - not run
     - 56,463
     - 710,408 um2
     - r05-ci-placement.rst
   * - r06
     - bb55174
     - global route (stopped)
     - +0.40 ns placed, -0.11 ns after the tree
     - -0.11 ns
     - met (tree repair)
     - 78,662 gcells (two-iteration route)
     - not run
     - 56,497
     - 710,488 um2
     - r06-scan-clock-tree-global-route.rst
   * - r07
     - 0dde826 with the r07 floorplan
     - global route (stopped)
     - -0.07 ns placed, +0.04 ns after the tree
     - 0
     - met (tree repair)
     - 11,378 gcells (two-iteration route)
     - not run
     - 56,154
     - 705,892 um2
     - r07-channels-from-global-route.rst
   * - r08
     - 5437178 with the gap blockages of the commit that records it
     - global route (stopped)
     - -0.40 ns after the tree
     - -0.40 ns
     - met (tree repair)
     - 4,326 gcells (two-iteration route); about 270 to 320 in the flow's route
     - not run
     - 57,202
     - 720,480 um2
     - r08-gap-blockages.rst
   * - r09
     - 103b47e
     - GDS
     - -0.03 ns after the tree, +0.03 ns after global routing
     - see r09-signoff.rst
     - met (tree and global-route repair)
     - 0
     - 0 (detailed route and antennas)
     - 57,524 placed, 65,093 final (4,937 diodes)
     - 722,145 um2 placed, 779,897 um2 routed
     - r09-first-routed.rst
   * - r10
     - e01d893
     - GDS, full sign-off run
     - -0.03 ns after the tree, -0.106 ns after global routing, -0.973 ns at sign-off
     - -1.901 ns at sign-off (3 endpoints)
     - met at sign-off, both modes and all corners
     - 0
     - 0 (detailed route and antennas)
     - 57,524 placed, 65,879 final (3,936 diodes)
     - 722,145 um2 placed, 832,278 um2 routed
     - r10-repair-at-global-route.rst
   * - r11
     - b9200d3
     - GDS, full sign-off run
     - met after the tree, +0.164 ns after global routing, -0.028 ns at sign-off
     - -0.028 ns at sign-off (1 endpoint)
     - -0.013 ns at the fast corner at sign-off (1 endpoint in each mode)
     - 0
     - 0 (detailed route and antennas)
     - 57,309 placed, 64,862 final (4,371 diodes)
     - 725,585 um2 placed, 806,973 um2 routed
     - r11-designed-clock-tree.rst
   * - r11 T
     - 7309dac (clock tree trials)
     - global route
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r11-clock-tree-trial.rst
   * - r12
     - daafa78 (post-route repair of ff29bc7)
     - GDS, full sign-off run
     - +0.447 ns after global routing, +0.390 ns at sign-off
     - 0
     - +0.080 ns at the fast corner at sign-off
     - 0
     - 0 (detailed route), 2 antenna nets
     - 46,879 synthesized, 64,717 final
     - 813,638 um2 routed
     - r12-post-route-repair.rst
   * - r13
     - 1212494 and d128a4f (release 1.0; ECO of a5d303a)
     - GDS of both revisions, full sign-off and release runs
     - +0.415 ns after global routing, +0.039 ns at sign-off (ECO -0.285 ns)
     - 0 (ECO -0.285 ns)
     - +0.101 ns at the fast corner (ECO +0.099 ns)
     - 0
     - 0 (detailed route), 0 antenna nets (ECO 13)
     - 46,879 synthesized, 64,473 final (ECO 64,623)
     - 812,352 um2 routed
     - r13-release.rst
   * - r14
     - 149a770 (release 1.1: post-route clock repair, ECO patch and antenna
       repair)
     - GDS of both revisions, full sign-off and release runs
     - +0.415 ns after global routing, +0.158 ns at sign-off (ECO +0.138 ns)
     - 0
     - +0.067 ns at the fast corner (ECO +0.068 ns)
     - 0
     - 0 (detailed route), 0 antenna nets (ECO 0)
     - 46,879 synthesized, 64,541 final (ECO 64,772)
     - 813,345 um2 routed
     - r14-clock-repair.rst
   * - r15
     - bb7876d, then 53e5108 from the post-route stage (release 1.2: clock
       buffers from 97% of the slew limit, post-route touch-up)
     - GDS of both revisions, full sign-off and release runs; base SIGNOFF
       PASS
     - +0.415 ns after global routing, +0.109 ns at sign-off (ECO
       +0.152 ns)
     - 0
     - +0.055 ns at the fast corner (ECO +0.053 ns)
     - 0
     - 0 (detailed route), 0 antenna nets (ECO 0)
     - 46,879 synthesized, 64,569 final
     - 813,648 um2 routed
     - r15-touch-up.rst
   * - r16
     - 9c6b89f, one clean run (release 1.3: touch-up buffers the nets that
       repair leaves, strict ECO checks)
     - GDS of both revisions, full sign-off and release runs; base and ECO
       SIGNOFF PASS
     - +0.415 ns after global routing, +0.109 ns at sign-off (ECO
       +0.152 ns)
     - 0
     - +0.055 ns at the fast corner (ECO +0.054 ns)
     - 0
     - 0 (detailed route), 0 antenna nets (ECO 0)
     - 46,879 synthesized, 64,569 final
     - 813,648 um2 routed
     - r16-eco-release.rst
   * - r17
     - run r15's placement, the next clock tree
     - clock tree stage and global route only
     - +0.513 ns after the clock tree stage, -0.196 ns at global route
       before repair
     -
     -
     -
     -
     -
     -
     - r17-clock-tree-trial.rst
   * - r18
     - clean clone of 90b7cb0 (7cfb74c for the ECO), the tree of
       ``flow/clock_trunk.tcl``
     - GDS of both revisions, full sign-off and release runs; base and ECO
       SIGNOFF PASS; clk 3.474 / 0.763 ns
     - +0.223 ns after global routing, +0.109 ns at sign-off (ECO
       +0.110 ns)
     - 0
     - +0.065 ns at the fast corner (ECO +0.065 ns)
     - 0
     - 0 (detailed route), 0 antenna nets (ECO 0)
     - 46,879 synthesized, 64,486 final
     - 813,167 um2 routed
     - r18-clock-tree-release.rst
   * - r19
     - run r16's placement, four clock root positions
     - clock tree stage and global route only
     - +0.513 ns after the clock tree stage (today's root)
     -
     -
     -
     -
     -
     -
     - r19-root-position-trial.rst
   * - r20
     - run r16's database, column lanes fenced in the east
     - global placement and a probe global route
     - +1.089 ns at placement (lanes west)
     -
     -
     -
     -
     -
     -
     - r20-lanes-east-trial.rst
   * - r21
     - run r16's placement, route-aware tree estimate and balancing
     - clock tree stage and global route only
     - +0.354 and +0.147 ns at global route
     -
     -
     -
     -
     -
     -
     - r21-route-aware-tree-trial.rst
   * - r22
     - run r18's routed database, post-route skew balancing
     - post-route stage and touch-up only; clk skew 0.643 ns
     - +0.098 ns on the stage's extraction
     -
     - +0.065 ns at the fast corner
     -
     - 1 antenna net left
     -
     -
     - r22-post-route-balancing-trial.rst
   * - r23
     - run r18's routed database and r22's output, antenna net traced; stage of commit 1728f69 (r23v)
     - post-route stage and touch-up only; clk skew 0.643 ns
     - +0.098 ns on the stage's extraction
     -
     - +0.065 ns at the fast corner
     -
     - 0 antenna nets (r23v)
     -
     -
     - r23-antenna-net-trial.rst
   * - r24
     - 30bb798, make release from a clean clone (trim in the post-route stage)
     - GDS of both revisions; base sign-off FAIL (4 open nets from the antenna resize); clk skew 0.643 ns
     - +0.096 ns (sign-off)
     - 0
     - +0.065 ns at the fast corner
     -
     - 0 router violations; 4 opens at sign-off
     - 64,504 placed
     -
     - r24-release-attempt.rst
   * - r25
     - 440c4cc, make release from a clean clone (trim off)
     - both revisions signed off (record and release runs); clk skew 0.763 ns, as r18
     - +0.109 ns (sign-off)
     - 0
     - +0.065 ns at the fast corner
     -
     - 0 markers
     - 64,486 (ECO 64,719)
     -
     - r25-one-command-release.rst
   * - r26
     - a615776, make release from a clean clone (trim, input antenna resize)
     - post-route stage stopped (EST-0104); trial r26t of f7cbffb's stage on its routed input: sign-off routing, parasitics, LVS pass, clk skew 0.643 ns
     - +0.097 ns on the stage's extraction (r26t)
     - 0
     - +0.065 ns at the fast corner (r26t)
     -
     - 0 router violations (r26t)
     -
     -
     - r26-input-antenna-resize.rst
   * - r27
     - f7cbffb, make release from a clean clone (trim and input antenna resize), release 1.5
     - both revisions signed off (record and release runs), script exit 0; clk skew 0.643 ns in both
     - +0.096 ns (sign-off; ECO +0.045 ns)
     - 0
     - +0.065 ns at the fast corner
     -
     - 0 markers
     - 64,503 (ECO 64,729)
     -
     - r27-trim-release.rst
   * - r28
     - 341800c (two patch slots, reread entries freed at their own events), make release from a clean clone
     - post-route stage, stopped at its clock insertion check (3.476 against 3.434 ns, diodes on a clock branch net); no sign-off
     - +0.089 ns (post-route stage's extraction)
     - 0
     - +0.053 ns at the fast corner
     -
     -
     -
     -
     - r28-patch-slots.rst
   * - r29
     - 3c6ff35 (clock nets keep their guides in the antenna rounds, no ratio margin), make release resumed on r28's fill database; ECO steps by hand at 89374f2; release 1.6; trial r29t (margin 10): insertion 3.444 ns, stopped
     - both revisions signed off (record and release runs), hand-off views pass; clk insertion 3.431 ns, skew 0.629 ns in both
     - +0.090 ns (sign-off; ECO +0.072 ns)
     - 0
     - +0.051 ns at the fast corner
     -
     - 0 markers
     - 67,406 (ECO 67,651)
     -
     - r29-clock-guides.rst
   * - r30
     - 60304c2 (ECO repair's antenna rounds without a margin, clock guides kept; touch-up buffers in channels round the macros), ECO chain on r29's base; release 1.7; trial r30t at f74ba7a: ECO touch-up stopped (net41590 at 0.80 ns)
     - ECO revision signed off (record and release runs), hand-off views pass; base stage at 60304c2 on r29's input: database byte-identical to r29's
     - +0.073 ns (ECO, sign-off)
     - 0
     - +0.051 ns at the fast corner
     -
     - 0 markers
     - 67,590 (ECO)
     -
     - r30-eco-antenna-rounds.rst

The first full sign-off run, on r09's routed database, is recorded in
r09-signoff.rst. The sign-off runs of r10 to r15 are recorded in
r10-repair-at-global-route.rst, r11-designed-clock-tree.rst,
r12-post-route-repair.rst, r13-release.rst, r14-clock-repair.rst,
r15-touch-up.rst, r16-eco-release.rst, r18-clock-tree-release.rst,
r25-one-command-release.rst, r27-trim-release.rst, r29-clock-guides.rst and
r30-eco-antenna-rounds.rst.
