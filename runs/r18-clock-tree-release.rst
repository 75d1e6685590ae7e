r18: the next clock tree routed and signed off, release 1.4
===========================================================

Run r18 built both revisions with the clock tree of ``flow/clock_trunk.tcl``
(plan, sections Clock tree and Derivation of the tree) from one clean clone
of commit 90b7cb0 with an empty build folder. Before its ECO flow started,
the clone was moved on to commit 7cfb74c, which changes only
``eco/eco_patch.py`` (design review CR-11), so the base was built from the
same inputs at both commits. ``make signoff SIGNOFF_ARGS="--record
--release"`` built the base to GDS and the ECO on its routed database, but
the sign-off command refused both of its runs (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so the sign-off runs were started by hand with the Makefile's own commands:
``signoff run signoff/rsd.toml -j 4 --record`` beside the ECO flow, then
``--release`` with its own ``--out``, the same two for
``signoff/rsd_eco.toml``, the figure scripts on each revision, and ``make
handoff``.

The clock tree
--------------

The tree stage repeated run r17's trial: 94 delay cells, worst estimates of
48.8, 299.8, 333.2, 249.9 and 99.9 fF on gate, trunk, branch, tap and leaf,
and 3.373 and 0.367 ns on placement parasitics. On the flow's own global
route (after its repair) the latest sink was at 3.662 ns, because
``clknet_trunk_buffer_2`` drives branches on both sides of macro 1 and read
440 fF against its estimate within 300 fF (design review CR-9), and a delay
cell chosen on placement parasitics stood below it (CR-10). Five tree nets
were more than 10% over their limits there. Routed, the tree came out
lighter: the post-route stage read, on its own extraction,

::

    eco clock: before repair: insertion delay 3.478 ns, earliest 2.706 ns, mean 3.114 ns, port registers -0.408 to +0.342 ns from the mean (1 beyond 0.40 ns), clock nets over 0.675 ns slew: 0, over 0.75 ns: 0

so for the first time it put no buffer on a clock net and sized no clock
driver, and it delayed one port register. The early sinks, the drain
clock's and the ungated clock's leaves at the east edge and in
``u_core_reset``, came 0.45 ns earlier than on global route, while the
latest, the row clock's ``u_row_chien`` registers, stayed. Skew therefore
ended over its target.

.. list-table::
   :header-rows: 1

   * - ``make clock-tree``, slow corner, sign-off's extraction
     - Base, r16
     - Base, r18
     - ECO, r18
   * - ``clk`` insertion
     - 3.992 ns
     - 3.474 ns
     - 3.474 ns
   * - ``clk`` skew (late arrivals)
     - 1.226 ns
     - 0.763 ns
     - 0.763 ns
   * - Earliest sink
     - 2.765 ns
     - 2.712 ns
     - 2.712 ns
   * - Latest late against earliest early arrival
     - 1.490 ns
     - 1.021 ns
     - 1.021 ns
   * - Macro clock pins (estimate)
     - 3.186 to 3.913 ns
     - 2.958 to 3.346 ns
     - 2.957 to 3.346 ns
   * - Tree cells of ``clk``
     - 909
     - 1,036
     - 1,036

Sign-off's own clock figures, without the SDC's derate, read a skew of
0.726 ns and a mean arrival of 2.965 ns. The flow's extraction of the final
database (``6_final.spef``, nominal rules) gave 3.305 and 0.698 ns, which
the base's figure run printed before sign-off's extraction existed. The
targets are judged on sign-off's.

The ECO's 22 flops went to clock leaves of at most 24 sinks, the largest
``clknet_leaf_ungated_40`` and ``_41`` and ``_44`` at 24, where run r16's
patch had put 30 on one leaf.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, r16
     - Base, r18
     - ECO, r18
   * - ``signoff run`` (``--record``)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - Setup slack, slow corner
     - +0.109 ns
     - +0.109 ns
     - +0.110 ns
   * - Hold slack, fast corner
     - +0.055 ns
     - +0.065 ns
     - +0.065 ns
   * - Clock pin slew at typical
     - 126.16 ps
     - 118.98 ps
     - 118.98 ps
   * - Port skew of ``clk``
     - 0.314 ns
     - 0.343 ns
     - 0.344 ns
   * - Slew and capacitance over the limits
     - 0
     - 0
     - 0
   * - Cells, final
     - 64,569
     - 64,486
     - 64,719
   * - ECO cells added plus moved
     -
     -
     - 180
   * - Utilization after routing
     - 49.83%
     - 49.82%
     - 49.87%
   * - Idle against full load (estimate)
     - 5.1%
     - 5.4%
     - 5.5%
   * - Power at full load (estimate)
     - 137.8 mW
     - 139.8 mW
     - 139.8 mW
   * - Static IR drop (estimate)
     - 0.039%
     - 0.039%
     - 0.039%
   * - Mode select slack, from and into the bank mode flops
     - 2.555 and 1.728 ns
     - 2.735 and 1.759 ns
     - 2.731 and 1.550 ns
   * - Scan flush, core chains
     - 1,126 to 1,127
     - 1,126 to 1,127
     - 1,126 to 1,140

The scan flush, the four-state reset simulation (2,195 checks), DRC (0
markers), LVS, routing and antennas passed on both revisions. ``make
handoff`` wrote and checked the views of both (PASS), with mean ``clk``
arrivals of 2.895, 1.620 and 1.070 ns at ss, tt and ff.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Base flow to GDS (``make finish``, 8 threads; post-route stage at 6)
     - 2 h 09 min
   * - ECO flow (3 threads), beside the base's sign-off
     - 65 min
   * - Base sign-off (``--record``, 4 jobs) and figures
     - 21 min
   * - ECO sign-off (``--record``) and figures, beside the base's release run
     - 24 min
   * - Release runs
     - 22 min (base), 23 min (ECO)
   * - ``make handoff``, beside the ECO's release run
     - 7 min

Not met or not run
------------------

- ``clk`` skew, 0.763 ns against 0.7 ns on both revisions (``signoff/pending``).
  Trials r21 and r22 measure two remedies; neither is in the flow.
- ``make signoff`` exits non-zero in this run, on the refused sign-off
  runs as well as on the clock-tree figure.
- The clone was moved on by one commit before the ECO flow, as said above.
- The limits are still not checked after global route (CR-9).
