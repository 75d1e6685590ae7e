r28: two patch slots on port 0 and reread entries freed at their own events
===========================================================================

Run r28 is ``make release`` from a clean clone of commit 341800c with an
empty build folder (``build`` a link to a folder of its own under
``/var/cache``), started at 17:25 UTC. Commit 341800c changes the RTL for
two faults that new bench tests showed (design review CR-19 and CR-20).
During the base flow the clone was moved to commit 2f2881f, which adds the
bench's reread request check, the documents and the ECO's frozen table
written from this run's global-route database. RTL, flow and constraints
are the same at both commits, so the base flow is that of 341800c, and every
step after it runs at 2f2881f.

The RTL change
--------------

Each macro's port 0 had one read-modify-write engine of five cycles. Six
row patches of one row need 30 of the row's 40 cycles on one macro, while
the previous SDS's column patches at F = 8 claim a patch on every macro
every 8 cycles. The row Chien unit then held the next row, the row solver
held the syndrome hand-off, and the next group overwrote it. Now each macro
keeps two patches in flight and writes the oldest in the cycle its read
data returns, so a patch takes two port cycles, and the plan's cycle budget
gives the port 0 load (at most 27.5 cycles of a 40-cycle row slot).

The reread entries were a queue freed at its head. Each entry is now freed
at its own event: the resolution of an SDS that needs no reread, the
truncation of a dropped SDS, or the acknowledge of its reread. Requests keep
SDS order, and the region manager resolves only SDSs that were not dropped.

The bench gained the case ``patching`` (F = 8 with one wrong row in every
macro, then six row errors in every row, twice, once with all of them in
columns 0 to 5, and F = 4 with one more wrong row in every column, then 96
row patches), sent at full rate behind the workload, and two parts of the
reread run with ``rr_ack`` held low. Every run also fails now when an
expected request has not risen 16 cycles after its SDS is out with
``rr_ack`` low. Verilator runs by hand, with assertions on:

.. list-table::
   :header-rows: 1

   * - Bench run
     - RTL of d7cc4ee
     - RTL of 341800c
   * - ``workload``, base
     - stops at 162.7 us: "row syndrome hand-off overwritten while valid"
     - pass
   * - ``workload``, COLUMN_LANES = 10
     - stops at the same point
     - pass
   * - ``reread``, base
     - fails, 4 errors: the input held 205 cycles in each new part
     - pass
   * - all 12 runs, base bench, ECO bench, and COLUMN_LANES = 10
     -
     - pass

On the new RTL the first word after the cut SDS waited 2 cycles (the
truncation frees the entry one cycle before the start can use it), in both
revisions. A copy of rsd_reread that raises requests only every 64 cycles fails the
reread run (5 errors) and the limits run (2 errors) on the request check. A
monitor bound into the bench by hand, and not committed, found in the
workload run at both lane counts that a row patch waited at most 3 cycles
for its grant, no finished row was held, and the syndrome hand-off was held
at most 233 of its 320 cycles. Without the hazard check that the plan's
rule 1 replaces with an assertion, the bench passes too, which agrees with
the rule's argument that the case cannot arise.

``signoff run --only lock,design,bench,coverage,mutants`` on 341800c:
bench 16 of 16, coverage 5 of 5, mutants 2 of 2 items passed, with the
survivors of earlier runs (a busy term, two clock gate enables, a GF
constant bit and a root count bit). CI (``bash .ci/run``, clean clone of
9d5f63c, empty HOME) passed 14 steps in 2,065 s beside this run's flow.

The base flow
-------------

Synthesis gave 49,796 cells, 7,594 of them in the buffer (the plan's unit
table, from run r10, gives the buffer 6,226), and the fixed core took them
at 45.5% (``core_area: cells 542908 um2, ... utilization 0.455``). Stage
times: synthesis 5 min, floorplan 1.5, placement 20, clock tree 9, global
route 34, detailed route 107 (r13: 58), post-route stage 55. CI ran beside
the flow for its first 35 minutes.

On placement parasitics with ideal clocks the worst internal setup slack
was +1.45 ns (``u_column_solver``), and the buffer's new paths were not
among the worst. The global-route stage ended at +0.144 ns setup and
+0.102 ns hold after its antenna repair. Detailed routing started from
55,152 violations, reached 0, and the antenna rounds after it left 0.

The post-route stage stopped at its own check:

::

    eco clock: before repair: insertion delay 3.434 ns, earliest 2.802 ns, mean 3.143 ns, ...
    eco clock: subtrees round 1: 0 buffers delayed by 0 cells
    eco: after repair: setup WNS 0.089 ns slow, 4.195 ns fast, TNS 0.000 ns, hold WNS 0.298 ns slow, 0.053 ns fast, ...
    eco clock: after repair: insertion delay 3.476 ns, earliest 2.802 ns, mean 3.142 ns, ...
    Error: eco_route.tcl, 211 eco: clock insertion 3.476273, 3.433913 before

The stage's first detailed route left no antenna net, but the reroute after
its first antenna round left the clock branch net ``clknet_branch_buffer_8``
over its ratio at ``clkbuf_delay_32_clk/A`` (round 1's report), and the
second round put 11 diodes on it. Its stage into ``clkbuf_tap_buffer_37_clk``
grew from 0.635 to 0.866 ns, and the latest sink behind that tap (leaf 185,
the read data flops of macro 4) from 3.434 to 3.476 ns. The stage refuses
any insertion growth above 5 ps, so the flow stopped with the stage's output
renamed ``5_4_eco_route_failed.odb``. Insertion stays under the
specification's 3.5 ns and ``make clock-tree`` on that database's own
extraction gave skew 0.674 ns against 0.7 ns, but the flow is right to
stop, because the antenna repair of a clock net is not part of the tree's
design.

Not run
-------

The rest of the release script did not run: no sign-off, figures or
hand-off of either revision, and no ECO flow, so the RTL of 341800c has no
signed-off layout. The fix was not tried in this run. It belongs in the
post-route stage: a clock net that a reroute leaves over its antenna ratio
needs a repair that keeps its delay, such as a route on higher layers,
rather than diodes on its branch.
