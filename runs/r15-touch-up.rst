r15: clock buffers from 97% of the slew limit, post-route touch-up, base signed off
===================================================================================

Run r15 built both revisions in a clean clone of the project
(``/var/cache/rsd-build/r15``, build folder empty at the start, machine new
since r14). Its aim was run r14's last sign-off miss: two pins at 0.7504 ns
of slew on the buffer clock's branch 4, a clock net that the post-route
stage read at 0.736 ns before its antenna rounds.

Change and first pass (commit bb7876d)
--------------------------------------

The post-route stage (``flow/eco_route.tcl``, ``flow/eco_clock.tcl``) now
puts a clkbuf_16 halfway along the route of each clock net over 97% of the
0.75 ns limit (0.7275 ns) whose driver is already a clkbuf_16, instead of
from 100%. The 3% covers r14's growth of 2.0% through the antenna rounds; a
bound of 90% had cost 0.44 ns of setup in a trial (r14's record).

``make finish`` at 8 threads (the post-route stage at 6) took 124 min and
stopped in the post-route stage's judgement. Synthesis, floorplan,
placement, clock tree, global and detailed route repeated r14's figures
(global route repair +0.397 ns setup, +0.415 ns and +0.122 ns hold after
antenna repair). The stage read what r14's did before repair (-0.326 ns
setup, 17 data and 3 clock nets over a limit), sized up the same 4 drivers,
and buffered three clkbuf_16 nets from 97%: the row clock's branches 0
(0.750 ns) and 1 (0.740 ns) and the buffer clock's branch 4 (0.736 ns). It
delayed 24 groups of port registers. Data repair reached +0.094 ns setup
and +0.052 ns hold at the fast corner on its estimates, and after two
antenna rounds its own extraction read +0.109 ns setup, no clock or data
net over a limit, port registers -0.330 to +0.285 ns from the mean, and
hold -0.057 ns at the slow corner and -0.042 ns at the fast one.

The hold misses are the write data of ``u_buffer/g_macro[6]``: its data
registers hang below tap 11 of branch 4, its macro clock below tap 12,
which the new buffer now drives, 0.6 ns later on the extraction. The stage
times the split clock nets on global-route estimates until its last
extraction, and had read those paths as met.

Touch-up stage (commit 53e5108)
-------------------------------

A new stage, ``flow/eco_touchup.tcl``, follows the post-route stage: it
extracts the stage's routed database in a session of its own, repairs
setup and hold with every unchanged net on its extracted values and the
changed ones on global-route estimates, legalizes the changed cells only,
routes their nets with the same antenna rounds and fill, extracts again,
and fails unless every slack ends at zero or above with no new router,
antenna or limit fault. The post-route stage leaves slack to it. The shared
procedures moved to ``flow/eco_procs.tcl``; the stamps keep the two stages
apart.

The stage was first tried on the failed database at 6 threads (8.7 min):
26 hold buffers, hold +0.235 ns slow and +0.055 ns fast, setup +0.109 ns,
no router violation and no antenna round. The flow was then restarted in
the same clone at commit 53e5108 from the post-route stage. The stages up
to detailed route were kept: their stamps were recorded by hand with
``flow/stamps.py record`` at bb7876d, whose inputs to those stages are those
of 53e5108. The post-route stage repeated its first pass exactly (24.1 min),
the touch-up repeated its trial (9.4 min), and ``make finish`` ended at
19:24, 38 min after the restart.

Base sign-off
-------------

``signoff run signoff/rsd.toml -j 4 --record`` (signoff 1.6d) at commit
53e5108 found 27 checks passing and failed electrical only on its pending
row, with nothing under it: no pin over a limit at any corner. The row was
removed (commit 174318a) and pulled into the clone. A second run at that
commit (``--out build/signoff-base-pass``) ended with an ERROR on routing:
the operating system killed one of its openroad processes for want of
memory, while two other sign-off runs and the hand-off ran beside it. The
recorded run, ``signoff run signoff/rsd.toml -j 4 --record --out
build/signoff-base-record`` at commit e884123, ended with **SIGNOFF PASS rsd-base: 28 passed**; lock is
not applicable in the clone. ``signoff run signoff/rsd.toml --release -j 3``
at 174318a ended with **SIGNOFF PASS, 29 passed**.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 base
     - r15 base
   * - Setup, slow corner
     - +0.158 ns
     - +0.109 ns (lane 3's ``evaluated`` to ``patch_address[7]``)
   * - Hold, fast corner
     - +0.067 ns
     - +0.055 ns (``g_macro[6]`` write data)
   * - Slew pins over 0.75 ns, any corner
     - 2 (0.7504 ns)
     - 0
   * - Clock pin slew, typical
     - 126.17 ps
     - 126.16 ps
   * - Port skew of ``clk``, slow corner
     - 0.316 ns
     - 0.314 ns
   * - Antenna nets, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - IR drop (estimate)
     - 0.039%
     - 0.039%
   * - Mutants (all, control), coverage
     - 26 of 30, 19 of 20; 100%, 100%
     - 26 of 30, 19 of 20; 100%, 100%
   * - ``clk`` insertion and skew, sign-off's extraction (``make clock-tree``)
     - 3.894 and 1.133 ns
     - 3.992 and 1.226 ns (miss)
   * - Cells, final; utilization after routing
     - 64,541; 49.83%
     - 64,569; 49.83%
   * - Idle power against full load (estimate)
     - 5.1%
     - 5.1%

The three clock buffers took the latest sinks later: the clock insertion of
``clk`` rose from 3.894 to 3.992 ns (the latest sinks are
``u_buffer/g_macro[6]``'s read-data registers, below branch 4's new
buffer), and the skew from 1.133 to 1.226 ns. Both were already misses of
the own script and stay in ``signoff/pending``. The scan flush (9 chains)
and the four-state reset simulation (2,195 checks) passed.
``make handoff-base`` passed; its first manifest named the sign-off run
with the stale pending row, so it was written again naming the recorded
run. Mean ``clk`` arrival at the clock pin: 3.238 ns slow, 1.808 ns typical.

ECO revision
------------

``make eco-flow ECO_CORES=6`` on the r15 base took 33 min: patch 142
cells, ECO repair -1.714 ns setup before and +0.152 ns after, with two
antenna rounds (32 and 19 diodes). Its sign-off (``-j 4 --record``) ended
with SIGNOFF OPEN, 28 passed, electrical open: two data pins at 0.772 ns
(``u_input/place40109/A``, on a base net) and 0.770 ns
(``g_lane[2].u_lane/eco_cell_22/B``, an ECO net) at the slow corner, both
over the limit on the ECO repair's own last extraction too.

The touch-up stage was then added behind the ECO repair (commit e884123,
the ECO repair now writing ``6_0_eco_repair.odb``; the r15 ECO repair's
database was taken as that file, since neither its script nor its inputs
changed). Its first try stopped in ``repair_design`` with RSZ-0074: an ECO
net's global route reached 6 of its 8 pins. With placement estimates for
the changed nets on the ECO (commit 0198751) it ran in 8.6 min:
``repair_design`` on the extraction mended the ECO net and left the base
net ``net9195`` (one pin at about 0.772 ns on its extraction), with setup
+0.152 ns and hold +0.054 ns at the fast corner.

``make eco-flow ECO_CORES=6`` from the touch-up on, then ``signoff run
signoff/rsd_eco.toml -j 6 --record`` at commit 8477532 (the ECO's pending
row rewritten for the one pin) ended with SIGNOFF OPEN: 28 passed, among
them frozen, equiv, rtl and goals with 183 cells added plus moved;
electrical is open on ``u_input/place40109/A`` at 0.772 ns at the slow
corner (func and shift). ``make eco-check`` and the scan flush passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 ECO
     - r15 ECO
   * - Setup, slow corner
     - +0.138 ns
     - +0.152 ns
   * - Hold, fast corner
     - +0.068 ns
     - +0.054 ns
   * - Slew pins over 0.75 ns, slow corner
     - 2 (0.7507 ns, the base's clock net)
     - 1 (0.772 ns, ``u_input/place40109/A``)
   * - Clock pin slew at typical; port skew of ``clk``
     - 126.17 ps; 0.316 ns
     - 126.16 ps; 0.315 ns
   * - ECO cells added plus moved (sign-off)
     - 179
     - 183
   * - Antenna nets; DRC; LVS
     - 0; 0; clean
     - 0; 0; clean
   * - Mutants (all, control); coverage
     - 26 of 30, 19 of 20; 100%, 100%
     - 26 of 30, 19 of 20; 100%, 100%
   * - Mode select slack from and into the bank mode flops
       (``eco/eco_slack.tcl``, sign-off's slow extraction)
     - 2.479 and 1.499 ns (base 2.554 and 1.728)
     - 2.545 and 1.499 ns (base 2.555 and 1.728)
   * - ``clk`` insertion and skew (``make clock-tree``)
     - 3.891 and 1.128 ns
     - 3.997 and 1.231 ns (miss)
   * - Cells, final; utilization; idle power (estimate)
     - 64,772; 49.87%; 5.2%
     - 64,785; 49.87%; 5.2%

The pin left over sits on a base net that the ECO's repair holds while it
repairs (it works only on nets with a new cell, to keep within the cell
limit) and that its antenna rounds load afterwards. The touch-up's
``repair_design`` on the extraction did not mend it, and the touch-up has
no midpoint buffering of the nets that ``repair_design`` leaves, as the
base's post-route stage has. That is the next step; it was not tried for
want of time.

``make handoff-eco`` passed (mean ``clk`` arrival 3.239 ns slow, 1.808 ns
typical, 1.184 ns fast). ``signoff run signoff/rsd_eco.toml --release -j 4`` ended with SIGNOFF FAIL
on electrical alone (29 passed): the release bars fail the open pin.

Commits after 53e5108 change the touch-up stage only where the base's run
does not pass: its slew and capacitance margins, used only when a data net
is over a limit (none on the base's input), and placement estimates, which
only the ECO's rule asks for. At a later commit the stamps rerun the base's
touch-up, which takes the same branches as in r15.

Time
----

The first ``make finish`` took 124 min to the failed judgement. The trial
of the touch-up ran beside the restarted flow. From the restart at 18:46 to
the recorded base sign-off took two hours, with the ECO's flow, two ECO
sign-offs and the hand-off beside it.
