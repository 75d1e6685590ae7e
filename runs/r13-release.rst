r13: release 1.0, fixed outline, both revisions
===============================================

Run of ``make finish`` at 8 threads in a clean clone of commit 1212494
(``/var/cache/rsd-build/r13``, build folder empty at the start), then of the
ECO revision on its routed database and of sign-off on both revisions. Later
commits were pulled into the clone between stages. Each stage ran with the
committed scripts that its stamps record: commit d128a4f's post-route repair
(diodes only, up to five antenna rounds) was pulled in before that stage
started, and nothing that an earlier stage reads changed afterwards. The
changes against r12, each with the report that gave its reason:

- Floorplan (commit 1212494): the core is fixed at the plan's 6,403 sites by
  774 rows. r12's sign-off failed the die area goal (6.3119 mm2 against
  6.31 mm2), because the core was sized from each synthesis.
- Post-route repair (commits ff29bc7, 1212494, d128a4f): the stage is part
  of ``make route``; its verdict allows no more antenna violations than the
  router left; up to five antenna rounds. r12's sign-off failed antenna on
  two nets that three rounds had left. A trial on r12's database that routed
  the nets still over afresh made 13 nets over and was stopped, so the later
  rounds only add diodes.

Base
----

Synthesis gave 46,879 cells, as in r12, and the fixed core took them at 45.0%
(``core_area: ... 6403 sites x 774 rows``; die 2,965.62 x 2,127.04 um). Stage
times: synthesis 1.8 min, floorplan 0.5, placement 10, clock tree 3, global
route 12, detailed route 58, post-route repair 19, finish 3; 111 min in all.

At global route the flow's repair ended at +0.397 ns setup and +0.150 ns
hold, and +0.415 and +0.122 ns after antenna repair. The port check found
the drain's skid registers 0.38 to 0.40 ns early against a mean of 3.293 ns
and put a clkbuf_2 in front of five of them. The post-route stage read
-0.326 ns setup (TNS -2.357 ns) and +0.105 ns hold at the fast corner on its
own extraction, with 17 data nets over a limit. It added 39 cells, needed two
antenna rounds, and ended at +0.039 ns setup and +0.098 ns hold, with no data
net over a limit, no router violation and no antenna violation.

``signoff run signoff/rsd.toml -j 6 --record`` (signoff 1.6d) ended with
SIGNOFF OPEN: 26 checks pass, electrical and clocks are open under their
pending rows, and lock is not applicable in the clone. ``signoff run
--release`` on the same database ended with SIGNOFF FAIL on clocks and
electrical, as a release run must while anything is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Setup, slow corner
     - +0.390 ns
     - +0.039 ns
   * - Hold, fast corner
     - +0.080 ns
     - +0.101 ns
   * - Slew pins over 0.75 ns, slow corner
     - 86
     - 20 (all on clock-tree nets)
   * - Capacitance pins over
     - 0
     - 0
   * - Antenna nets over
     - 2
     - 0
   * - Port skew of ``clk``, slow corner
     - 0.650 ns
     - 0.629 ns (9 of 298)
   * - ``clk`` insertion and skew, sign-off's extraction
     - 3.903 and 1.053 ns
     - 4.178 and 1.402 ns
   * - Die area
     - 6.3119 mm2
     - 6.3080 mm2
   * - Mutants caught
     - 26 of 30
     - 26 of 30 (control 19 of 20)
   * - DRC, LVS
     - 0, clean
     - 0, clean

The 20 slew pins are the trunk-to-branch net of the buffer clock's branch 6
(1.106 ns) and tap and branch nets at 0.750 to 0.761 ns with their diodes,
all routed round the macros. r12's data net with 58 diodes is not in r13.
The drain's skid registers were delayed at global route, yet sign-off reads
``u_drain/skid_count[1]`` at 2.644 ns against a mean of 3.273 ns; why the
global route's estimate of the drain tree differs so much from the
extraction was not traced. The clock insertion and skew moved from r12's
3.903 and 1.053 ns to 4.178 and 1.402 ns with the new placement (latest sink
a read flop of macro 1).

ECO revision
------------

``make eco-flow ECO_CORES=6`` ran on the base's routed database with the
scripts of commit 5108533. Synthesis of the patched RTL, the patch and the
patched reference netlist took 3 min and the layout 7 min: 217 cells added,
135 removed, 257 nets routed again, no router violation, 15 antenna
violations. The repair stage then crashed in its first antenna round, in
OpenROAD's repair_antennas while it placed a diode
(``RepairAntennas::setDiodeLoc``, segmentation fault), as it had on r12's
ECO database in two sessions. Commit a5d303a makes the stage repair antennas
with jumpers only, and the stage ran again from the layout's database
(24 min): 15 drivers sized up and 68 buffers took setup from -1.489 to
-0.285 ns on its own extraction, the 300-cell limit (with 15 kept for
diodes) left no room for setup repair, and four jumper rounds took the
antenna violations from 15 to 13. Its verdict passed, since nothing was
worse than its input. Finish, make eco-check (9,685 endpoints of the layout
and of the patched netlist match the ECO synthesis) and the scan flush (9
chains, 1,126 to 1,142 flops a core chain) passed.

A partial sign-off of the ECO (antenna, electrical, clocks, slack, frozen,
equiv) gave the figures for its pending rows: antenna 13 nets, setup
-0.285 ns at one endpoint (``u_column_solver/round[2]`` to the new
``key_mixed_limit``), 63 slew pins at the slow corner, 23 clock pins over
150 ps at typical on the new lane flops' leaves, and the base's port skew
(0.631 ns). Frozen and equiv passed.

``signoff run signoff/rsd_eco.toml -j 6 --record`` ended with SIGNOFF OPEN:
25 checks pass (bench, coverage 100% of lines and branches, mutants 26 of
30, equiv, rtl, frozen, drc, lvs, gatesim, goals with 285 cells added plus
moved among them), and antenna, slack, clocks and electrical are open under
the ECO's pending rows. ``signoff run --release`` ended with SIGNOFF FAIL on
the same four. Hold at the fast corner is +0.099 ns.

Own figures
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Base
     - ECO
   * - ``make utilization-routed``
     - 49.81%, PASS
     - 49.86%, PASS
   * - ``make cell-count``
     - 64,473, PASS
     - 64,623, PASS
   * - ``make clock-tree`` (sign-off's extraction)
     - 4.178 ns insertion, 1.402 ns skew, FAIL
     - 4.178 ns, 1.402 ns, FAIL
   * - ``make idle-power`` (estimate)
     - 5.2% of full load, PASS
     - 5.2%, PASS
   * - ``make scan-flush``
     - 9 chains, PASS
     - 9 chains, PASS
   * - ``make reset-sim``
     - 2,195 checks, PASS
     - 2,195 checks, PASS

The mode select's setup slack at the slow corner (``eco/eco_slack.tcl`` on
sign-off's extraction) is 2.554 ns from the bank mode flops and 1.728 ns into
them on the base, and 2.227 and 1.503 ns on the ECO. ``make handoff`` wrote
and checked the views of both revisions (PASS each, 4 to 6 min at 2
threads).
