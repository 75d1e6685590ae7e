r12: registered column gate enable and post-route repair
========================================================

Run of the flow in a clean clone of commit daafa78 at 8 threads
(``/var/cache/rsd-build/r12``), through ``make route``, then the post-route
repair stage and ORFS's finish. The changes against r11, each with the
report that gave its reason:

- RTL (commit daafa78): the column gate's enable is ``core_reset``,
  ``decode_valid`` and a register on the ungated clock that takes the column
  units' busy flags, ``decode_valid`` and the lane starts. r11's sign-off
  setup report had lane 1's ``evaluated`` to the column gate's enable at
  -0.028 ns.
- Global route (commit daafa78): the port register check takes every
  startpoint of an output and delays a register still 0.3 ns early, in up
  to three rounds. r11's sign-off port skew of ``clk`` was 0.721 ns.
- Post-route repair: the stage's scripts as they stood just before commit
  ff29bc7, copied into the clone before the stage ran (they differ from
  ff29bc7 in the verdict's antenna count alone): parasitics from the
  incremental global route for every net that repair changes, no clock-net
  splitting.

The commit message of daafa78 says the old check missed 16 of sign-off's 298
port registers; that was wrong. The new check also found 282, and at global
route it delayed five drain registers (``skid_count[2:0]``, ``skid_data[61]``,
``skid_write[0]``) that were 0.43 to 0.45 ns early against a mean of
3.336 ns.

Flow
----

Synthesis gave 46,879 cells. At global route the flow's repair ended at
+0.447 ns setup and +0.150 ns hold, and the antenna repair left +0.482 and
+0.121 ns with 50 slew misses on the estimate. Detailed routing left no
router violation and three antenna violations.

The post-route repair stage read, on its own extraction, +0.325 ns setup at
the slow corner and +0.082 ns hold at the fast corner before repair, with 8
data nets and 5 clock nets over a limit. It inserted 30 cells and ended at
+0.353 and +0.080 ns with one data net and five clock nets over. Its three
antenna rounds took the violations from 5 to 2, and its verdict then stopped
make (``antenna violations: 2``). The verdict counted any antenna violation
as a fault, though the router had left three; commit ff29bc7 compares with
the router's count. For this run the stage's database was taken on by hand
as ``5_route.odb`` and ORFS's finish ran on it. Stage times: to detailed
route 86 min, post-route repair 19 min, finish 3 min.

Sign-off
--------

``signoff run signoff/rsd.toml -j 12`` (signoff 1.6d, 21 min) in the clone
ended with SIGNOFF FAIL: 23 passed; antenna, slack, electrical, goals and
record failed, clocks open. The lock check was not applicable, since the
clone has no lock folder beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Setup, slow corner
     - -0.028 ns (1 endpoint)
     - +0.390 ns
   * - Hold, fast corner
     - -0.013 ns (1 endpoint a mode)
     - +0.080 ns
   * - Slew pins over 0.75 ns, slow / typical / fast
     - 136 / 6 / 0
     - 86 / 0 / 0
   * - Capacitance pins over
     - 1 each corner
     - 0
   * - Port skew of ``clk``, slow corner
     - 0.721 ns
     - 0.650 ns (9 of 298)
   * - ``clk`` insertion and skew, sign-off's extraction
     - 4.138 and 1.391 ns
     - 3.903 and 1.053 ns
   * - Mutants caught
     - 25 of 30
     - 26 of 30 (control 19 of 20)
   * - Antenna nets over
     - 0
     - 2
   * - Die area
     - 6.3100 mm2
     - 6.3119 mm2 (goal 6.31)

Setup, hold and capacitance pass, so their pending rows fail as having
nothing under them, and so does the mutants row (survivors 7, 18, 26 and
31). The record check fails on the setup figure, which moved from r11's
recorded -0.028 ns to +0.390 ns.

The 86 slew pins at the slow corner are three kinds. One data net,
``u_buffer/net29777``, carries 58 antenna diodes to a single D pin at
1.02 ns: the global-route stage's antenna repair added about 11 diodes to it
in each of its rounds without clearing it, and the post-route stage seven
more. 19 clock-tree buffer inputs and the diodes on their nets are the tree's
branch and tap nets round the macros, as in r11. The 176 SRAM address and
mask pins that the report lists against the Liberty's 0.04 ns are held to
0.75 ns under ``[[timing.macro_pin]]`` and are not counted.

The two antenna nets (``column_patch_mask[70]`` and ``clknet_leaf_column_186``,
met1 ratios 435 and 474 against 400) are those that the post-route stage
left. The die area goal fails because ``flow/core_area.tcl`` sized the core
from the synthesized area, and the registered enable's cells widened it from
r11's 6,405 sites to 6,407. Commit 1212494 fixes the core at the plan's
6,403 sites and gives the post-route stage up to five antenna rounds with the
nets still over routed afresh; run r13 builds it.

Own figures on r12's final database: ``make clock-tree`` on sign-off's
extraction 3.903 ns insertion and 1.053 ns skew (885 buffers in the tree of
``clk``); ``make cell-count`` 64,717 cells; ``make utilization-routed`` PASS.
Idle power, scan flush and the reset simulation were not run on r12.
