r25: the one release command on the flow without the trim
=========================================================

Run r25 was ``make release`` from one clean clone of commit 440c4cc with
an empty build folder (``build`` a link to a folder of its own under
``/var/cache``), started at 21:52 UTC and moved to no other commit. At that
commit the post-route trim and the antenna resize are off, so the run shows
what the one command does on release 1.4's flow with its later fixes (the
stricter antenna check, the touch-up's early exit). Run r26 started two
minutes later beside it, and CI and trial r26t ran beside both, so its
times are longer than on a quiet machine.

Both revisions repeated run r18: every sign-off figure of ``--record`` is
r18's to the last digit, so ``--record`` rewrote ``runs/signoff.csv`` with
no change, and ``make clock-tree`` read the same tree. The post-route stage
repeated trial r23x (antenna rounds 3, 2, 2, 1, 0, setup +0.112 ns, clock
insertion 3.474 ns and earliest 2.711 ns on its extraction).

.. list-table::
   :header-rows: 1

   * - Step (release script's report)
     - Verdict
     - Time
   * - Base flow to GDS
     - PASS
     - 150 min
   * - Base ``signoff run --record``
     - SIGNOFF PASS, 29 passed
     - 25 min
   * - Base figures
     - FAIL on ``clk`` skew, 0.763 ns (every other figure passed)
     - 5 min
   * - Base ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - 33 min
   * - Base hand-off views
     - PASS
     - 5 min
   * - ECO flow, beside the base's sign-off
     - PASS
     - 82 min
   * - ECO ``signoff run --record``
     - SIGNOFF PASS, 30 passed
     - 25 min
   * - ECO figures
     - FAIL on ``clk`` skew, 0.763 ns
     - 3 min
   * - ECO ``signoff run --release``
     - SIGNOFF PASS, 31 passed
     - 29 min
   * - ECO hand-off views
     - PASS
     - 4 min

The script exits 1 when any step fails, and the figure steps fail on the
skew, which is the open item of release 1.4 (``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, r18
     - Base, r25
     - ECO, r18
     - ECO, r25
   * - Setup slack, slow corner
     - +0.109 ns
     - +0.109 ns
     - +0.110 ns
     - +0.110 ns
   * - Hold slack, fast corner
     - +0.065 ns
     - +0.065 ns
     - +0.065 ns
     - +0.065 ns
   * - Power at full load (estimate)
     - 139.8 mW
     - 139.8 mW
     - 139.8 mW
     - 139.8 mW
   * - ECO cells changed (sign-off's figure)
     -
     -
     - 180
     - 180
   * - ``clk`` insertion, ``make clock-tree`` on sign-off's slow extraction
     - 3.474 ns
     - 3.474 ns
     - 3.474 ns
     - 3.474 ns
   * - ``clk`` skew, same
     - 0.763 ns
     - 0.763 ns
     - 0.763 ns
     - 0.763 ns
   * - Cells, final
     - 64,486
     - 64,486
     - 64,719
     - 64,719
   * - Mean ``clk`` arrival at ss, tt, ff (hand-off)
     - 2.895, 1.620, 1.070 ns
     - 2.895, 1.620, 1.070 ns
     - 2.895, 1.620, 1.070 ns
     - 2.895, 1.620, 1.070 ns

The ECO patch matched the committed frozen table, and put its 22 flops on
clock leaves of at most 24 sinks (``clknet_leaf_ungated_40`` and ``_41``
at 24); its repair counted 251 cells added and moved in its own log, as in
r18, and sign-off's frozen check counts 180 changed cells. The scan flush
(core chains of 1,126 to 1,127 flops in the base, 1,126 to 1,140 in the
ECO revision), the four-state reset simulation (2,195 checks) and the idle
power figure (5.4% and 5.5% of full load, estimates) passed on
both. The script ended at 02:46 UTC, after 4 h 54 min, and exited 1 on the
two skew figures alone.

CI (``bash .ci/run``) on a clean clone of commit 440c4cc with an empty HOME:
14 passed, 0 failed, 1,353 s, beside runs r25, r26 and r27.
