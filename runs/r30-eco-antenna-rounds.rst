r30: the ECO repair's antenna rounds without a margin, and the touch-up's buffers round the macros
==================================================================================================

Run r30 is the ECO chain of ``scripts/release.sh`` (``make eco-flow``, the
ECO revision's ``signoff run --record``, figure scripts, ``--release`` run
with its own ``--out`` and hand-off views) on run r29's base, in r29's
clone and build folder; the clone was laid again from this repository at
its old path, at commit f74ba7a, then 60304c2. Trial r30t is its first
chain, which stopped at the ECO touch-up. Beside it, the base's post-route
stage ran at commit 60304c2 on r29's input, in a work folder of its own.

The ECO layout database of r29 (``5_eco_layout.odb``) was kept with
``make -o``: its inputs are the same at every commit from 89374f2 on. For
the second chain the ECO repair's database of r30t was kept the same way,
since commit 60304c2 changes only procedures that the ECO repair does not
call.

The changes
-----------

- Commit f74ba7a: the ECO repair's antenna rounds (``eco/eco_repair.tcl``)
  use the post-route stage's ratio margin (``RSD_ECO_ANTENNA_MARGIN``, 0
  unless set) in place of 10%, and each clock net that a round leaves
  without its wire takes back its guides from before the round, with its
  new guides within two gcells of new or moved cells, by the stage's own
  procedures (design review CR-21).
- Commit 60304c2: the touch-up's and the post-route stage's buffer for a
  net over its slew limit goes to a channel round a macro where the straight
  line from the driver to the loads' centre lies on a macro from 0.2 to 0.8
  of the way, in place of beside the driver (design review CR-23).

Trial r30t: the ECO repair at f74ba7a
-------------------------------------

The ECO repair repeated r29's up to its antenna rounds (setup -4.776 ns
before repair, 50 cells legalized, first detailed route 0 violations).
Without a margin its rounds gave 9 diodes, then 1, where r29's gave 68, then
3; two leaf clock nets of the column clock lost their wires in round 1,
with no new or moved cell, and were given their 52 and 50 guides again:

::

    eco: clock net clknet_leaf_column_299 routed again after antenna repair: 0 new or moved cells, 52 guides from before the repair and 0 new guides beside those cells
    eco: clock net clknet_leaf_column_243 routed again after antenna repair: 0 new or moved cells, 50 guides from before the repair and 0 new guides beside those cells
    eco repair:   28.9 min: antenna round 1: 9 diodes kept, 0 removed for want of room, 2 clock nets given their guides again
    eco repair:   53.1 min: antenna round 2: 1 diodes kept, 0 removed for want of room, 0 clock nets given their guides again
    eco repair:   78.7 min: done: 187 cells added and moved, 0 router violations, 0 antenna violations after 2 antenna rounds

It ended at 187 cells added and moved (r29: 248) and setup +0.063 ns
(r29: +0.062 ns), with the same six data nets over a slew or capacitance
limit as r29's.

The touch-up's first pass buffered five of them, each with a buf_16 beside
its driver, 812 to 899 um from its loads, and left two over:
``g_lane[0].u_lane/net41590`` and ``u_column_control/eco_net_8``. The
second pass put another buf_16 beside the first on each, and stopped the
flow:

::

    eco: after touch-up: data net over its limit: g_lane[0].u_lane/net41590
    Error: eco_touchup.tcl, 135 eco touch-up: 1 data nets over their limits, 0 before

The buffer of ``net41590`` stands at (1,904, 1,537) um, east of
``g_macro[7]`` (x = 1,183 to 1,866 um, y = 1,309 to 1,726 um), and drives
``place30857`` (buf_12) at (1,044, 1,493) um in the gap west of it:
0.80 ns of slew at its input against 0.75 ns. Every point of the straight
line from 0.2 to 0.8 of the way lies on that macro, so the buffering
procedure fell back to the driver's place, which leaves the whole route
round the macro to the one buffer. In r29 the same five buffers stood at
the same places, and the reroute happened to leave them within the limit.

Run r30: the ECO chain at 60304c2
---------------------------------

The second chain kept r30t's ECO repair database and ran from the
touch-up on (``make eco-flow`` with ``-o`` on the layout and repair
databases), at the flow's 3 ECO threads. The first pass put the five
buffers in the channels round the macros:

::

    eco: buffered u_column_control/eco_net_30 with a buf_16 at (1510.0, 1300.0) um, 599 um on its longer side
    eco: buffered eco_repair_net_3343910 with a buf_16 at (710.0, 1300.0) um, 617 um on its longer side
    eco: buffered u_column_control/eco_net_8 with a buf_16 at (1510.0, 1300.0) um, 598 um on its longer side
    eco: buffered eco_repair_net_3443911 with a buf_16 at (730.0, 1740.0) um, 623 um on its longer side
    eco: buffered g_lane[0].u_lane/net41590 with a buf_16 at (1490.0, 1300.0) um, 649 um on its longer side
    eco: after touch-up: setup WNS 0.073 ns slow, 4.193 ns fast, TNS 0.000 ns, hold WNS 0.291 ns slow, 0.051 ns fast, nets over a slew or capacitance limit: 0 data, 0 clock, ...

Its one antenna round gave one diode to a data net, and no clock net lost
its wire. The second pass found nothing short and wrote its input
unchanged. The ECO flow passed in 60 min: every one of the 10,148
endpoints matched the resynthesized netlist, and the scan flush passed 9
chains (1,184 to 1,193 flops a core chain, 60 on ``pclk``).

ECO sign-off
------------

``signoff run signoff/rsd_eco.toml --record`` and the ``--release`` run
(its own ``--out``) ran side by side at 4 jobs each, 09:40 to 10:31 UTC:
SIGNOFF PASS, 30 passed, and SIGNOFF PASS, 31 passed. On sign-off's
extraction setup is +0.073 ns at the slow corner and hold +0.051 ns at the
fast corner (r29's ECO: +0.072 and +0.051 ns), 183 cells changed (limit
300; r29's: 184), 0 router violations, 0 DRC markers, LVS clean, port skew
of ``clk`` 0.325 ns, worst clock pin slew 125.45 ps at the typical corner,
static IR drop 0.040% (estimate). ``make figures VARIANT=eco`` passed every
script: utilization 50.42%, 67,590 cells, ``clk`` insertion 3.431 ns and
skew 0.629 ns, ``pclk`` 0.853 and 0.015 ns, idle against full load 5.5%
(estimate, 9,525 of 9,555 registers matched), scan flush of 9 chains,
four-state reset (2,195 checks). ``eco/eco_slack.tcl`` by hand on the ECO
revision's sign-off SPEF with ``flow/rsd_func.sdc``: from the bank mode
flops +3.840 ns, into them +0.795 ns. The hand-off views: PASS (8 min; mean ``clk`` arrivals 2.924, 1.635 and 1.079 ns at the slow, typical and fast corners, as in r29's ECO revision).

Base post-route stage at 60304c2
--------------------------------

Commit 60304c2 changes ``flow/eco_procs.tcl``, which the base's post-route
stage reads, so its stamp no longer matches r29's base, and ``make`` would
run that stage again. The stage ran at 6 threads on r29's input
(``5_3_fillcell.odb``) in a work folder of its own: it buffered the same
net at the same place (a buf_8 beside its driver, 26 um from its loads,
where the new rule keeps it), and its database is byte-identical to r29's
``5_4_eco_route.odb``. The base's touch-up was not run again: the changed
procedure buffers only nets that its repair leaves over a limit, and r29's
base touch-up left none after its repair. r29's base sign-off therefore
stands for the base at this commit.

A first run of the stage with the change but without its bound of 100 um
(a version that was not committed) put that buffer 19 um along the macro's
edge and ended 1 ps and 3 cells away from r29 (setup +0.089 ns, insertion
3.430 ns). A buffer on so short a net serves beside its driver, so the
bound keeps it there and leaves r29's base as it is.

CI
--

``bash .ci/run`` on a clean clone of commit 65653d7 with an empty HOME,
beside trial r30t: 14 passed in 1,716 s; on a clean clone of commit
f1f6661 (the merge of f74ba7a and 60304c2), after the ECO sign-off runs:
14 passed in 1,731 s.
