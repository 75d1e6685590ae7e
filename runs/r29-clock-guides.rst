r29: release 1.6, clock nets kept on their layers through the antenna rounds
============================================================================

Run r29 is ``make release RELEASE_RESUME=1`` in run r28's clone, with
r28's build folder, moved to commit 3c6ff35 at 22:41 UTC. Commit 3c6ff35
changes only the post-route stage's antenna rounds
(``flow/eco_procs.tcl``, design review CR-21). The flow's stamps of r28's
stages up to detailed route and fill were recorded before the move, so the
run took r28's fill database (RTL of 341800c, flow as at 341800c) and
restarted from the post-route stage, as ``make`` does for a checkout whose
changed inputs start there. Trial r29t ran the post-route stage beside it
on the same input. CI ran beside both.

The cause of r28's stop
-----------------------

``repair_antennas`` destroys the wire of each net that it gives a diode, or
whose cell its legalization moves, and routes the net globally again before
the detailed router routes it once more. That incremental global route
ignores the clock nets' layers (met3 and met4, stored in the database):

- in r28's stopped database, ``clknet_branch_buffer_8`` has 754 um of met1
  and 516 um of met2 (``report_wire_length``), where r28's fill database
  has 822 um of met3, 525 um of met4 and 8 um of met2;
- on a copy of r28's fill database, one diode joined to that net inside
  ``global_route -start_incremental`` and ``-end_incremental`` gave a
  global route of 1,332 um with 248 um on met1 and 400 um on met2, the same
  with ``set_routing_layers -signal met1-met4 -clock met3-met4`` given
  again first.

The first antenna round of r28 used a ratio margin of 10%, and
``repair_antennas`` found 46 nets over the margin (58 diodes) where
``check_antennas`` found one over its ratio. The branch net was over its
ratio after that round's detailed route, with neither cells nor pins
changed, took 11 diodes in the next round and came back on met1 and met2.

The change
----------

- The stage's rounds use no ratio margin (``RSD_ECO_ANTENNA_MARGIN``, 0
  unless set), so that only nets over their ratio are routed again.
- Each clock net that a round leaves without its wire takes back its
  guides from before the round, with the new guides within two gcells of
  its new or moved cells (``eco_clock_guides_restore``), and the detailed
  router reads them at its next call. Tested by hand on a copy of r28's
  fill database: a clock net with its wire destroyed, one diode joined and
  two new met1 guides, one beside the diode and one 313 um away, came back
  with its 27 guides and the one beside the diode.

Trial r29t: the old margin with the guides kept
-----------------------------------------------

The post-route stage at commit 3c6ff35 with ``RSD_ECO_ANTENNA_MARGIN=10``,
at 6 threads, on r28's fill database, in a work folder of its own. It
repeated r28's stage up to its second antenna round: 46 nets and 58 diodes
in round 1, which took five leaf clock nets' wires (their guides were set
again), then 13 diodes in round 2, 11 of them on ``clknet_branch_buffer_8``,
whose guides were set again:

::

    eco: clock net clknet_branch_buffer_8 routed again after antenna repair: 11 new or moved cells, 27 guides from before the repair and 13 new guides beside those cells
    eco: after repair: setup WNS 0.088 ns slow, 4.195 ns fast, TNS 0.000 ns, hold WNS 0.298 ns slow, 0.053 ns fast, ...
    eco clock: after repair: insertion delay 3.444 ns, earliest 2.802 ns, mean 3.143 ns, ...
    Error: eco_route.tcl, 211 eco: clock insertion 3.443732, 3.433913 before

The branch net came back with 796 um of met3, 406 um of met4, 140 um of met2
and 26 um of met1, and the latest sink 10 ps later instead of 42 ps, still
over the stage's 5 ps bound. The guides keep a rerouted clock net on its
layers, but its diodes and their access still cost delay (design review
CR-21, still open in part).

The post-route stage of r29
---------------------------

::

    eco: after repair: setup WNS 0.090 ns slow, 4.191 ns fast, TNS 0.000 ns, hold WNS 0.292 ns slow, 0.051 ns fast, ...
    eco clock: after repair: insertion delay 3.431 ns, earliest 2.802 ns, mean 3.142 ns, port registers -0.340 to +0.227 ns from the mean (0 beyond 0.40 ns), ...
    eco: detailed route left 0 violations after 1 antenna rounds

With no margin the first round found one net over its ratio and gave it one
diode; no clock net lost its wire, and the stage took 35.5 min (r28's:
55). The trim found no subtree early enough to delay. The touch-up
buffered the one data net left over a limit (20.1 min), and the finish
stage wrote the GDS: the base flow step took 63 min from the post-route
stage on.

Base sign-off
-------------

``signoff run signoff/rsd.toml --record``: SIGNOFF PASS, 29 passed, setup
+0.090 ns at the slow corner and hold +0.051 ns at the fast corner on
sign-off's extraction, 0 router violations, 0 DRC markers, LVS clean. The
``--release`` run: SIGNOFF PASS, 30 passed. Hand-off views: PASS.

The release script's base figure step stopped at ``scripts/idle_power.py``
(exit 2, "workload: SDS count or output start lines not found"): the bench's
workload run now sends the patching case behind the workload and prints
"sending 8 and 9 SDSs back to back", which the script did not read. Read,
it then failed its own bound on registers with simulated activity (8,997 of
9,533, 94.38%, against 98%): synthesis names 536 registers itself (the
buffer's packed slot values, 512 of them, and bits of the reread, row Chien
and row syndrome units), and their RTL names stand only on the nets at
their Q pins. Commit 06a7dd7 reads both lines and matches such registers by
their Q net, and keeps the full-load window on the workload case. At that
commit ``make figures VARIANT=base``, run by hand in r29's clone, passed
every script: utilization 50.38%, 67,406 cells, ``clk`` insertion 3.431 ns
and skew 0.629 ns, ``pclk`` 0.852 and 0.015 ns, idle against full load 5.5%
(estimate) with 9,525 of 9,533 registers matched, scan flush of 9 chains
(1,184 to 1,185 flops a core chain), four-state reset 2,195 checks. With
``--idle-run workload`` the script failed as it must (100.0%, exit 1).

The ECO flow
------------

The ECO flow ran beside the base's sign-off from 23:44. The frozen table
that ``eco_patch.py`` wrote from the base's final database matched the
committed one (22 new flops, 10 swept cells; it had been written from r28's
global-route database). The patch placed 136 cells. The ECO repair
(``eco/eco_repair.tcl``, its own antenna rounds with a ratio margin of 10%:
68 diodes, then 3) ended at 248 cells added and moved, setup +0.062 ns, 0
router and 0 antenna violations, with six data nets over a slew or
capacitance limit. Its detailed routes took about 25 minutes each at the
flow's 3 ECO threads.

The touch-up buffered those six nets (five buf_16 and one design repair)
and routed them again, and then stopped the flow at its own check:

::

    eco: after touch-up: setup WNS 0.072 ns slow, 4.197 ns fast, TNS 0.000 ns, hold WNS 0.292 ns slow, 0.051 ns fast, nets over a slew or capacitance limit: 1 data, 0 clock, ...
    eco: after touch-up: data net over its limit: g_lane[1].u_lane/eco_net_20
    Error: eco_touchup.tcl, 126 eco touch-up: 1 data nets over their limits, 0 before

``u_column_control/eco_cell_15/A2`` and ``ANTENNA_3848/DIODE`` on that net
read 0.76 ns of slew against 0.75 ns. The net was not among the six and was
not changed: the reroute of its neighbours moved it over. The release
script reported the ECO steps as not run and exited 1 at 02:13.

Commit 89374f2 runs the ECO's touch-up in two passes, each in a session of
its own: the first may leave no more data nets over a limit than its input
had, the second must leave none (a second repair in one session would come
after a detailed route, design review CR-17). The first pass's database is
the stopped touch-up's output, renamed ``6_0_eco_touchup.odb``: the change
alters only that pass's verdict, and the pass repeats at a fixed thread
count. Resuming the release script would have made the base's stamps
rebuild its touch-up, whose script changed only for the ECO's first pass,
so the ECO steps of the script ran by hand in its order and with its
arguments, from 02:27 (``make eco-flow``, ``signoff run signoff/rsd_eco.toml
--record``, ``make figures VARIANT=eco``, the ``--release`` run with its own
``--out``, ``make handoff-eco``).

The second touch-up pass buffered ``eco_net_20`` with a buf_16 and left no
net over a limit (setup +0.072 ns, hold +0.051 ns on its extraction, 0
router violations), and the ECO flow passed in 38 min: every one of the
10,148 endpoints matched the resynthesized netlist, and the scan flush
passed 9 chains (1,184 to 1,193 flops a core chain, 9,555 flops).

ECO sign-off
------------

``signoff run signoff/rsd_eco.toml --record``: SIGNOFF PASS, 30 passed,
setup +0.072 ns, hold +0.051 ns, 184 cells changed (limit 300), 0 DRC
markers, LVS clean. ``make figures VARIANT=eco`` (commit 89374f2) passed
every script: utilization 50.42%, 67,651 cells, ``clk`` insertion 3.431 ns
and skew 0.629 ns, idle against full load 5.5% (estimate), scan flush,
four-state reset (2,195 checks). ``eco/eco_slack.tcl`` by hand at the slow
corner on each revision's sign-off SPEF: from the bank mode flops
+3.898 ns (base) and +3.842 ns (ECO), into them +1.479 and +0.800 ns.

The ECO's ``--release`` run: SIGNOFF PASS, 31 passed (04:04 to 04:55 UTC),
and its hand-off views passed (8 min, ended 05:04). The ECO hand-off's mean
``clk`` arrivals are 2.924, 1.635 and 1.079 ns at the slow, typical and fast
corners, 1 ps over the base's at two of them.

CI
--

``bash .ci/run`` on a clean clone of commit 3c6ff35 with an empty HOME:
14 passed in 2,204 s, beside the post-route stage and trial r29t. It was
not run on the later commits, which change the idle power script, the ECO
flow's touch-up and documents; CI runs neither that script nor the ECO
flow.
