r14: post-route clock repair, ECO patch and antenna repair, release 1.1
=======================================================================

Trials on run r13's routed databases decided three changes, and run r14
built both revisions with them in a clean clone. The trials ran on copies of
r13's databases outside r13's folder, at 6 threads.

ECO patch (commit f343dae)
--------------------------

r13's ECO patch had 217 cells, and with its 68 repair buffers it left no room
under the 300-cell limit for setup repair. The patch copies each changed
register's fan-in cone from the ECO's synthesis until the cone meets a net
that z3 proves equal to a base net. Synthesis of the ECO's RTL restructured
the column solver's failure check and errata length and the register file's
read data selection together with the new logic, so the cones ran on through
them. The ECO's RTL now keeps ``errata_length`` and ``check_fail`` of the
column solver and the register file's ``base_read_data`` as nets
(``(* keep *)``), and its read data is ``base_read_data`` ORed with the
count, selected by address, so that the cones can stop there.

The patch script also placed each new flop at the centre of its clock leaf,
which put the lane flops far from the logic they feed. It now takes the
leaf of the nearest sink of the flop's own unit and places the flop at that
sink.

On r13's base the patch fell from 217 to 142 cells. A trial ECO with it made
163 cells (with repair), setup +0.112 ns on its own extraction, no clock pin
over 150 ps at typical; ``make eco-check``, and the sign-off command's equiv,
rtl and frozen checks passed, as did the ECO bench (16 of 16 runs).

Antenna repair of the ECO (commit 7679105)
------------------------------------------

In r12 and r13 OpenROAD's ``repair_antennas`` crashed on the ECO database
while it placed a diode (``RepairAntennas::setDiodeLoc``). The cause is its
diode name counter: the repairer sets it once per session to the first free
name ``ANTENNA_<n>``, and takes the following numbers as free. The ECO's
sweep of dead cells removes base diodes and leaves gaps in the numbering, so
the repairer's next names were already taken, ``dbInst::create`` returned
nothing, and it crashed on that. The repair stage now fills each gap with an
unplaced holder cell, builds the repairer with ``repair_antennas -iterations
0``, and destroys the holders. The diode rounds (up to four) keep the diodes
of the nets that need the fewest within the cell limit, and stop when no
round can clear the rest. The jumper-only rounds of r13 did nothing after
detailed routing.

The ECO's slew repair works to 80% of the SDC's limit during sizing and
buffering and restores the limit after. A trial at 90% left two ECO nets at
0.761 and 0.769 ns on sign-off's extraction; 80% was not tried in a full run
before r14.

A trial with the new patch (at 90%) on r13's base cleared the antenna
violations in one round (47 diodes) and ended at +0.121 ns setup; sign-off
counted 171 cells added and 0 moved, and three slew pins on ECO nets.

Post-route clock repair (commit 96f5497)
----------------------------------------

r13's base failed port skew at 0.629 ns, with the drain's skid registers
early. The cause: ``flow/grt_repair.tcl`` compared the port registers'
arrivals with the mean of the port registers alone (about 0.28 ns earlier
than the mean of all ``clk`` registers on the global route's estimate, 0.40
ns on the extraction), while sign-off measures against the mean of all
registers of the clock; and the drain's branch net is 0.12 ns slower on the
estimate than on the extraction. ``flow/grt_repair.tcl`` is left as it is,
since a change there reruns global and detailed routing, and the post-route
stage now corrects on the extraction.

``flow/eco_clock.tcl``, sourced by the post-route stage ahead of its data
repair, reads the stage's own extraction and

- sizes up the driver of each clock net over 90% of the slew limit;
- puts a clkbuf_16 halfway along the route of a clock net still over 0.75 ns
  whose driver is already a clkbuf_16;
- delays each port register that arrives more than 0.4 ns before the mean of
  all ``clk`` registers: a clkbuf_16 in front of a leaf group, or a
  clkbuf_2 or clkdlybuf4s15, 25 or 50 for a single register;
- then reads the extraction again for the nets that it did not change.

Four trials ran on a copy of r13's ``5_3_fillcell.odb``. One that also
buffered nets within 10% of the limit put a buffer on the column clock's
branch 2 and lost 0.44 ns of setup (lane 3's ``evaluated`` to
``patch_address``), so the stage buffers only nets over the limit. The last
trial (run 3 of the stage, 6 threads) ended at +0.158 ns setup and +0.067 ns
hold at the fast corner, with no data net over a limit; it sized up 4
drivers, added 1 clock buffer and 24 port delays. On its database sign-off's
checks gave port skew 0.316 ns (r13: 0.629), slack and antenna passed, and
two pins at 0.7504 ns of slew: ``clkbuf_tap_buffer_13_clk/A`` and the
antenna diode ``ANTENNA_3262`` on the buffer clock's branch 4, which a
clkbuf_16 drives, and which the stage read at 0.736 ns. ``make clock-tree``
gave 3.894 ns insertion and 1.133 ns skew (r13: 4.178 and 1.402 ns).

Run r14
-------

Run of ``make finish`` at 8 threads in a clean clone of commit 149a770
(``/var/cache/rsd-build/r14``, build folder empty at the start), then, side by
side, ``make eco-flow ECO_CORES=6`` and the ECO's sign-off, and the base's
sign-off (``signoff run ... --record -j 4``), the figure scripts and
``signoff run --release`` (``-j 3``, each with its own ``--out``) on each
revision, and ``make handoff-base`` and ``make handoff-eco``. No commit was
pulled into the clone during the run. The whole run took 196 min.

Base
~~~~

Synthesis gave 46,879 cells, and the floorplan, placement, clock tree and
global route repeated r13's (global route repair +0.397 ns setup, +0.415 ns
and +0.122 ns hold after antenna repair). ``make finish`` took 104 min, of
which detailed route 53 and the post-route stage 20.

The post-route stage read -0.326 ns setup (TNS -2.357 ns) and +0.105 ns hold
at the fast corner on its extraction, with 17 data and 3 clock nets over a
limit. Its clock repair read 4.178 ns insertion and port registers of
``clk`` from -0.648 to +0.324 ns about the mean of all registers (234 beyond
0.4 ns). It sized up 4 drivers (``clkbuf_trunk_buffer_6_clk`` from clkbuf_4
to clkbuf_8, 1.106 to 0.640 ns of slew; three clkbuf_8 to clkbuf_16), put a
clkbuf_16 halfway along the row clock's branch 0 (0.750 ns), and delayed
24 groups of port registers (18 drain and 2 ungated leaves behind a
clkbuf_16, 6 single registers behind a clkdlybuf4s25_1). Data repair then
took setup to +0.094 ns on estimates, and after two antenna rounds the
stage ended at +0.158 ns setup and +0.067 ns hold at the fast corner, port
registers -0.332 to +0.282 ns from the mean, no data net over a limit and
one clock net over 0.75 ns, with no router or antenna violation.

``signoff run signoff/rsd.toml -j 4 --record`` (signoff 1.6d) ended with
SIGNOFF OPEN: 27 checks pass, electrical is open under its pending row, and
lock is not applicable in the clone. ``signoff run --release`` ended with
SIGNOFF FAIL on electrical alone (28 passed).

ECO revision
~~~~~~~~~~~~

``make eco-flow ECO_CORES=6`` took 33 min. The patch had 142 cells
(11 register pins reconnected, 124 z3 matches tried). Before repair the ECO
read -1.664 ns setup (TNS -5.548 ns) with 30 data nets over a limit. The
repair stage sized and buffered (37 buffers in its third buffering round) to
+0.202 ns setup with 179 cells added, then two antenna rounds kept 55 and
15 diodes and routed clean: +0.138 ns setup, +0.068 ns hold at the fast
corner, no data net over a limit, 249 cells added with the diodes (sign-off
counts 179), 0 moved, 0 router and 0 antenna violations. ``make
eco-check`` and the scan flush passed.

``signoff run signoff/rsd_eco.toml -j 4 --record`` ended with SIGNOFF OPEN:
28 checks pass (frozen, equiv, rtl, goals with 179 cells added plus moved
among them), electrical is open under its pending row. ``signoff run
--release`` ended with SIGNOFF FAIL on electrical alone (29 passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 base
     - r14 base
     - r13 ECO
     - r14 ECO
   * - Setup, slow corner
     - +0.039 ns
     - +0.158 ns
     - -0.285 ns
     - +0.138 ns
   * - Hold, fast corner
     - +0.101 ns
     - +0.067 ns
     - +0.099 ns
     - +0.068 ns
   * - Slew pins over 0.75 ns, slow corner
     - 20
     - 2 (0.7504 ns)
     - 63
     - 2 (0.7507 ns, the base's)
   * - Clock pin slew, typical
     - 124.97 ps
     - 126.17 ps
     - 175.81 ps, 23 over
     - 126.17 ps
   * - Port skew of ``clk``, slow corner
     - 0.629 ns
     - 0.316 ns
     - 0.631 ns
     - 0.316 ns
   * - Antenna nets over
     - 0
     - 0
     - 13
     - 0
   * - ECO cells added plus moved
     -
     -
     - 285
     - 179
   * - ``clk`` insertion and skew, sign-off's extraction
     - 4.178 and 1.402 ns
     - 3.894 and 1.133 ns
     - 4.178 and 1.402 ns
     - 3.891 and 1.128 ns
   * - Mutants caught (all, control)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

Both slew pins are on the buffer clock's branch 4:
``clkbuf_tap_buffer_13_clk/A`` and the antenna diode ``ANTENNA_3262`` on the
same net, which a clkbuf_16 drives. The clock repair read every clock net
under 0.75 ns; the stage's last extraction, after its antenna rounds, counts
one clock net over, and the stage repairs no clock after its antenna
rounds. Setup at the slow corner and hold at the fast corner pass in both modes
(hold +0.067 ns against r13's +0.101 ns).

Own figures
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Script
     - Base
     - ECO
   * - ``make utilization-routed``
     - 49.83%, PASS
     - 49.87%, PASS
   * - ``make cell-count``
     - 64,541, PASS
     - 64,772, PASS
   * - ``make clock-tree`` (sign-off's extraction)
     - 3.894 ns insertion, 1.133 ns skew, FAIL
     - 3.891 ns, 1.128 ns, FAIL
   * - ``make idle-power`` (estimate)
     - 5.1% of full load, PASS
     - 5.2%, PASS
   * - ``make scan-flush``
     - 9 chains, PASS
     - 9 chains, PASS
   * - ``make reset-sim``
     - 2,195 checks, PASS
     - 2,195 checks, PASS

The mode select's setup slack at the slow corner (``eco/eco_slack.tcl`` on
sign-off's extraction) is 2.554 ns from the bank mode flops and 1.728 ns into
them on the base, and 2.479 and 1.499 ns on the ECO. ``make handoff`` wrote
and checked the views of both revisions (PASS each). The base's mean ``clk``
arrival at the registers is 3.240 ns at ss_100C_1v60, 1.807 ns at
tt_025C_1v80 and 1.184 ns at ff_n40C_1v95 (``pclk``: 0.560, 0.323 and
0.222 ns).
