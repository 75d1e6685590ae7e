r16: the ECO's last slew pin, strict ECO checks, one clean release run
======================================================================

Run r16 built both revisions from one clean clone of commit 9c6b89f, with
an empty build folder and no stamps recorded by hand, through ``make
signoff SIGNOFF_ARGS=--record``, then ran ``signoff run --release`` on each
revision and ``make handoff``. Its aims were run r15's last sign-off miss,
one pin of the ECO revision at 0.772 ns of slew, and two gaps in the ECO's
own checks.

The ECO's last slew pin
-----------------------

Run r15's ECO ended with ``u_input/place40109/A`` at 0.772 ns of slew at
the slow corner. Its net, ``net9195``, is the base's own: a buf_12 at the
west edge (``wire9196``, x = 16.6 um) drives one load 1,081 um east, across
``u_buffer/g_macro[6]``. The ECO changes neither its pins nor its wires:
the net has the same 95 wire entries in the base's and the ECO's final
databases, and the same ten resistors (1,857 ohm) in both sign-off
extractions. Its capacitance is what changed:

.. list-table::
   :header-rows: 1

   * - Slow corner, sign-off's extraction
     - Base, r15
     - ECO, r15
   * - Ground capacitance
     - 0.123 pF
     - 0.097 pF
   * - Coupling capacitance
     - 0.131 pF
     - 0.187 pF
   * - Of which to ``g_lane[3].u_lane/net31104``
     - 0
     - 0.068 pF
   * - Total
     - 0.253 pF
     - 0.284 pF

``g_lane[3].u_lane/net31104`` is a 750 um net of the lane 3 (a buf_12
driving a nand2_4) whose pins the ECO does not change either. The ECO
layout stage (``eco/eco_flow.tcl``) unroutes only the nets whose pins
changed, but its detailed route rerouted this neighbour: 102 wire entries
in the base, 110 in ``5_eco_layout.odb``. The new route runs beside
``net9195`` for a long stretch. The ECO's repair reads the pin over from
its first extraction on, but holds every base net, and the touch-up's
``repair_design`` left the net. The router's choice of neighbours to rip up
is not under the flow's control, so the net is mended where it is loaded.

The post-route stage's midpoint buffering moved into
``flow/eco_procs.tcl`` (``eco_buffer_limit_nets``), and both the post-route
stage and the touch-up call it. The touch-up now also fails when a data
net ends over a limit. On a first trial, on r15's ECO repair database, the
buffer went a quarter of the way (the straight line crosses ``g_macro[6]``
from 29% to 94%), a buf_8 at x = 290 um, and the touch-up's extraction read
0.82 ns: the 810 um beyond it runs on met1 and met2 (1,802 ohm, 0.229 pF).
The procedure now searches in steps of 1% from the midpoint and takes a
buf_16 where either side stays 500 um or longer. The second trial (13.2
min at 3 threads) put a buf_16 at (333.5, 1580.8) um, 823 um on its
longer side, and its extraction read 0.644 ns at the pin, no data or clock
net over a limit, setup +0.152 ns and hold +0.054 ns at the fast corner,
no router violation and no antenna round.

Strict ECO checks
-----------------

``[frozen]`` in the ECO's configuration excepted whole units. The patch
script now writes the table itself (``eco/eco_patch.py --frozen``,
``signoff/rsd_eco_frozen.toml``) with exactly the 22 flops that the patch
adds, which the clock tree gains as sinks, and the 18 cells that the sweep
removes. The flow stops when the fresh table differs from the committed
one. On r15's databases ``signoff run --only frozen`` passes with the 40
names (6 of 6, every name matching a change). On a scratch copy of r15's
ECO database with ``g_lane[2].u_lane/_2819_`` moved four sites, not
committed, it fails::

    FAIL  frozen       5 of 6 items passed, 99 s
            fail placement: 1 changes: g_lane[2].u_lane._2819_ (was 1921.88 1667.36 MX, is 1923.72 1667.36 MX)

The ECO's bench patch now runs the mixed-limit checks at the end of the
``limits`` run, one of the twelve runs that the bench check counts, and
the extra bench ``+test=mixed_limit`` is gone. With the count register's
load tied off in a scratch copy of the ECO's RTL, the old bench passed 16
of 16 and the new one fails on ``run/test=limits`` ("MIXED_LIMIT_COUNT
after SDS 4a reads 00000000, expected 00000003"). The ECO's coverage
(100% of lines and branches) and mutants (26 of 30, 19 of 20 in control)
did not change.

The clean run
-------------

The clone at commit 9c6b89f started at 03:37 with an empty build folder.
``make signoff`` now runs the base's sign-off and figure scripts beside the
ECO's flow, which only reads the base's final database.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Base flow to GDS (``make finish``, 8 threads; post-route stage at 6)
     - 2 h 30 min
   * - Base sign-off (``--record``, 4 jobs) and figures, beside the ECO flow
     - 32 min and 5 min
   * - ECO flow (3 threads; its repair took 41 min against r15's 20 beside
       the base's sign-off and release run)
     - 81 min
   * - ECO sign-off (``--record``, 4 jobs) and figures
     - 26 min and 4 min
   * - Release runs, the base's started beside the ECO's flow
     - 29 min (base), 28 min (ECO)
   * - ``make handoff``, beside the ECO's release run
     - 8.5 min

The base repeated run r15 exactly. Placement, the clock tree and detailed
route wrote databases with r15's sha1, the global-route repair, the
post-route stage and the touch-up printed r15's figures line for line, and
the final database has r15's sha1 (the GDS differs only in its time
stamps). ``signoff run --record`` wrote the same figures to
``runs/signoff.csv`` as r15, and the figure scripts printed r15's figures.
The ECO's patch, layout and repair repeated r15's (233 cells added and
moved by the repair's own count, diodes included, setup +0.152 ns), and its
touch-up repeated the second trial above to the picosecond.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, r15
     - Base, r16
     - ECO, r15
     - ECO, r16
   * - ``signoff run --record``
     - PASS, 28 passed (no lock beside the clone)
     - PASS, 29 passed
     - OPEN, 28 passed
     - PASS, 30 passed
   * - ``signoff run --release``
     - PASS, 29 passed
     - PASS, 30 passed
     - FAIL (electrical), 29 passed
     - PASS, 31 passed
   * - Setup slack, slow corner
     - +0.109 ns
     - +0.109 ns
     - +0.152 ns
     - +0.152 ns
   * - Hold slack, fast corner
     - +0.055 ns
     - +0.055 ns
     - +0.054 ns
     - +0.054 ns
   * - Slew pins over 0.75 ns, all corners
     - 0
     - 0
     - 1 (0.772 ns)
     - 0 (``u_input/place40109/A`` 0.644 ns)
   * - ECO cells added plus moved (sign-off's count)
     -
     -
     - 183
     - 184
   * - ``[frozen]``
     -
     -
     - pass, whole units excepted
     - pass, 40 cells excepted by name
   * - Bench runs counted, ECO
     - 12
     - 12
     - 12, mixed-limit checks outside them
     - 12, mixed-limit checks in ``limits``
   * - Cells, final
     - 64,569
     - 64,569
     - 64,785
     - 64,786
   * - ``clk`` insertion and skew (own script)
     - 3.992 and 1.226 ns
     - 3.992 and 1.226 ns
     - 3.997 and 1.231 ns
     - 3.997 and 1.231 ns
   * - Mode select slack, from and into the bank mode flops
     - 2.555 and 1.728 ns
     - 2.555 and 1.728 ns
     - 2.545 and 1.499 ns
     - 2.545 and 1.499 ns
   * - ``make handoff`` check
     - PASS
     - PASS
     - PASS
     - PASS

The ECO's own figure scripts gave utilization 49.87%, 64,786 cells, idle
power 5.2% of full load (estimate), 9 chains flushed (1,126 to 1,140 flops
a core chain) and 2,195 reset checks without an unknown. The hand-off's
mean ``clk`` arrivals are r15's (3.238, 1.808 and 1.184 ns at ss, tt and
ff). ``make signoff`` exits non-zero on the clock-tree figure script of
each revision alone, as it should while those misses stand.

What failed or went unchecked
-----------------------------

- ``clk`` insertion and skew stay over the specification's 3.5 ns and 0.7
  ns on both revisions (design review CR-1 to CR-3), and stand in
  ``signoff/pending``.
- The release run's parent script was stopped by hand once the base's
  recorded sign-off had its verdict, so that the base's release run could
  start beside the ECO's flow. ``make signoff`` itself ran on to its end.
- CI was not run by hand for this release.

