r27: release 1.5, the trim in the flow, from one command
========================================================

Run r27 was ``make release`` from one clean clone of commit f7cbffb with an
empty build folder (``build`` a link to a folder of its own under
``/var/cache``), started at 00:14 UTC and moved to no other commit. At that
commit the post-route stage trims the early clock subtrees (plan, Trim of
early subtrees) and first resizes the cell of an antenna pin that its
routed input holds over the ratio (design review CR-16, CR-17). Run r25's
ECO and release steps, CI and trial r26t ran beside its base flow.

The flow up to the post-route stage repeated runs r25 and r18 (the same
logs but for run times), and the post-route stage, touch-up and finish
repeated trial r26t exactly:

::

    eco: input antenna pin u_buffer/_6736_/C at 1.17 of its ratio, 5 diodes on net38203
    eco: antenna pin u_buffer/_6736_/C: u_buffer/_6736_ from sky130_fd_sc_hd__or4_1 to sky130_fd_sc_hd__or4_4
    eco clock: subtrees round 1: 11 buffers delayed by 11 cells
    eco clock: subtrees round 2: 2 buffers delayed by 2 cells
    eco: after repair: setup WNS 0.097 ns slow, 4.110 ns fast, TNS 0.000 ns, hold WNS 0.344 ns slow, 0.065 ns fast, ...
    eco clock: after repair: insertion delay 3.474 ns, earliest 2.831 ns, mean 3.115 ns, port registers -0.284 to +0.336 ns from the mean (0 beyond 0.40 ns), ...
    eco: detailed route left 0 violations after 4 antenna rounds

The script passed every step and exited 0 at 05:15 UTC, after 5 h 0 min.

Nets over their antenna ratio after the stage's first detailed route and
each round: 6, 1, 1, 1, 0 (``net38203`` in none). The touch-up buffered the
one data net left over a limit.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step (release script's report)
     - Verdict
     - Time
   * - Base flow to GDS
     - PASS
     - 152 min
   * - Base ``signoff run --record``
     - SIGNOFF PASS, 29 passed
     - 28 min
   * - Base figures
     - PASS
     - 5 min
   * - Base ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - 31 min
   * - Base hand-off views
     - PASS
     - 4 min
   * - ECO flow, beside the base's sign-off
     - PASS
     - 77 min
   * - ECO ``signoff run --record``
     - SIGNOFF PASS, 30 passed
     - 31 min
   * - ECO figures
     - PASS
     - 5 min
   * - ECO ``signoff run --release``
     - SIGNOFF PASS, 31 passed
     - 31 min
   * - ECO hand-off views
     - PASS
     - 4 min

Results
-------

Sign-off figures from each revision's ``--record`` run (``report.json``),
``make clock-tree`` and the other figure scripts from the release script's
figure steps, r18 against r27:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, r18
     - Base, r27
     - ECO, r18
     - ECO, r27
   * - ``signoff run`` (``--record``)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - Setup slack, slow corner
     - +0.109 ns
     - +0.096 ns
     - +0.110 ns
     - +0.045 ns
   * - Hold slack, fast corner
     - +0.065 ns
     - +0.065 ns
     - +0.065 ns
     - +0.065 ns
   * - Sign-off's clock skew (no derate)
     - 0.726 ns
     - 0.613 ns
     - 0.726 ns
     - 0.613 ns
   * - Port skew of ``clk``
     - 0.343 ns
     - 0.320 ns
     - 0.344 ns
     - 0.319 ns
   * - Clock pin slew at typical
     - 118.98 ps
     - 118.98 ps
     - 118.98 ps
     - 118.98 ps
   * - ``clk`` insertion, ``make clock-tree`` on sign-off's slow extraction
     - 3.474 ns
     - 3.474 ns
     - 3.474 ns
     - 3.474 ns
   * - ``clk`` skew, same
     - 0.763 ns
     - 0.643 ns
     - 0.763 ns
     - 0.643 ns
   * - Earliest sink, same
     - 2.712 ns
     - 2.831 ns
     - 2.712 ns
     - 2.831 ns
   * - Latest late against earliest early arrival, same
     - 1.021 ns
     - 0.913 ns
     - 1.021 ns
     - 0.913 ns
   * - Tree cells of ``clk``
     - 1,036
     - 1,049
     - 1,036
     - 1,049
   * - Cells, final
     - 64,486
     - 64,503
     - 64,719
     - 64,729
   * - ECO cells changed (sign-off's figure)
     -
     -
     - 180
     - 181
   * - Idle against full load (estimate)
     - 5.4%
     - 5.5%
     - 5.5%
     - 5.5%
   * - Power at full load (estimate)
     - 139.8 mW
     - 139.9 mW
     - 139.8 mW
     - 139.9 mW
   * - Static IR drop (estimate)
     - 0.039%
     - 0.039%
     - 0.039%
     - 0.039%
   * - Scan flush, core chains
     - 1,126 to 1,127
     - 1,126 to 1,127
     - 1,126 to 1,140
     - 1,126 to 1,140
   * - Mean ``clk`` arrival at ss, tt, ff (hand-off)
     - 2.895, 1.620, 1.070 ns
     - 2.897, 1.621, 1.071 ns
     - 2.895, 1.620, 1.070 ns
     - 2.898, 1.621, 1.071 ns

The base's setup slack is 13 ps below r18's on the same worst path, from
``u_row_chien/g_position[0].numerator_value[2]`` to ``scan_out[7]``: its
launch clock is the same (3.451 ns), and the data arrive 15.7 ps later, all
of it in one stage, ``wire40634`` to ``wire40633``, whose net came out of
the post-route stage with a different route or load (not traced further). Slew and capacitance: no pin over a limit in
either revision (sign-off's ``electrical`` check). The four-state reset
simulation passed (2,195 checks) on both.

The ECO revision
----------------

The ECO flow ran its script on r27's routed base. The patch put its 22
flops on clock leaves of at most 24 sinks (``clknet_leaf_ungated_40``,
``_41`` and ``_44`` at 24) and wrote 22 new flops and 18 swept cells to its
frozen table; its repair counted 243 cells added and moved in its own log
(251 in r25 and r18), with no router violation and no antenna net after two
rounds; the touch-up read setup +0.042 ns at the slow corner on its
extraction and ended at +0.045 ns, hold +0.065 ns at the fast corner, and
no data net over a limit. Its worst setup path
at sign-off, ``g_lane[3].u_lane/evaluated`` to ``patch_address[7]``, is
+0.045 ns, against +0.204 ns in r25's ECO revision and +0.153 ns in r27's
base: it runs through a column lane, whose logic the ECO changes, and its
cells were not compared with r25's. Sign-off's frozen check counts 181
changed cells (180 in r18 and r25), within 300.

The mode select's setup slack (``eco/eco_slack.tcl``, run by hand after the
script on each revision's final database and sign-off's slow SPEF): from the
bank mode flops 2.734 ns in the base and 2.746 ns in the ECO revision, into
them 1.759 and 1.551 ns (r18: 2.735 and 2.731 ns, 1.759 and 1.550 ns).

CI (``bash .ci/run``) on a clean clone of commit f7cbffb with an empty
HOME: 14 passed, 0 failed, 1,155 s, beside runs r25 to r27.
