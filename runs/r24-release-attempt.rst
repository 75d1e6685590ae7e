r24: release 1.5 attempted with the trim, base not signed off
=============================================================

Run r24 was ``make release`` from one clean clone of commit 30bb798 with an
empty build folder, started at 17:00 UTC; the clone was moved to no other
commit. It built the base with the post-route trim of early subtrees (plan,
Trim of early subtrees) and the antenna resize of commit 1728f69. The base
flow passed, but the antenna resize left four open nets, so the base's
``signoff run --record`` failed and release 1.5 was not cut. Release 1.4
(run r18) stays the release.

The flow up to the post-route stage repeated run r18: the same logs but for
run times, and the same detailed-route violation counts at every
iteration. The post-route stage then repeated run r23v, the same stage on a
copy of r18's routed database:

::

    eco clock: before repair: insertion delay 3.478 ns, earliest 2.706 ns, mean 3.114 ns, ...
    eco clock: subtrees round 1: 11 buffers delayed by 11 cells
    eco clock: subtrees round 2: 2 buffers delayed by 2 cells
    eco: antenna pin u_buffer/_6736_/C at 1.17 of its ratio: u_buffer/_6736_ from sky130_fd_sc_hd__or4_1 to sky130_fd_sc_hd__or4_4
    eco: detailed route left 0 violations after 4 antenna rounds
    eco clock: after repair: insertion delay 3.474 ns, earliest 2.831 ns, mean 3.115 ns, ...
    eco: after touch-up: setup WNS 0.098 ns slow, 4.109 ns fast, TNS 0.000 ns, hold WNS 0.344 ns slow, 0.065 ns fast, ...

What failed
-----------

``signoff run signoff/rsd.toml -j 4 --record`` on the base:
``SIGNOFF FAIL rsd-base (not signed off): 26 passed; failed: routing, lvs,
parasitics``. All three failures are the same four nets, the inputs of the
resized cell:

::

    fail opens: 4 of 60924 signal nets open: net38570 (u_buffer/_6736_/A on li1 at 2275.838 1532.550 um does not reach _26_/B), net38203 (u_buffer/_6736_/C ...), u_buffer/_2911_ (.../D ...), column_patch_valid[23] (.../B ...)

The resize used ``swapMaster`` on the placed cell. The legalizer then moved
the wider or4_4 one row up (y = 1,525.92 to 1,531.36 um), and its four input
nets were unrouted and routed again, but their wires end where the or4_1's
pins had been (y = 1,524.7 to 1,525.4 um): the swapped cell kept the old
cell's pin access, and the router neither joined the new pins nor reported
a violation. The antenna check passed, since an open pin carries no ratio.
Run r23's resize trial had the same fault, unseen, because only the router's
and the antenna check's counts were read there, not connectivity.

Since the base's record run failed, the release script of commit 30bb798
did not run the base's figures, ``--release`` run or hand-off views, and
reported them as not run; the script now runs them after a failed sign-off
run, so that every figure is reported.

The ECO flow, beside the base's sign-off, failed after 62 min in its
touch-up stage: the ECO patch matched the committed frozen table and put
its 22 flops on clock leaves of at most 24 sinks (``clknet_leaf_ungated_40``,
``_41`` and ``_44`` at 24), the ECO repair counted 225 cells added and moved
(251 in run r18) and left no slack short and no data net over a limit for
the first time, and the
touch-up's early exit for that case used ``return`` at the top of a script,
which stops with ``invoked "return" outside of a proc``. The ECO revision's
sign-off, figures and views were therefore not run. The stage now ends
with ``exit 0`` there; rerun on r24's ``6_0_eco_repair.odb`` it wrote its
output and exited 0 (design review CR-18). The ECO touch-up's input read
setup +0.087 ns at the slow corner and hold +0.065 ns at the fast one on
its own extraction, with no data net over a limit and no antenna net.

Base figures that did come out
------------------------------

From the base's ``--record`` run (report.json) and ``make clock-tree`` on
its slow extraction, run by hand after the script, commit 30bb798:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, r18
     - Base, r24
   * - ``signoff run`` (``--record``)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 26 passed (routing, lvs, parasitics)
   * - Setup slack, slow corner
     - +0.109 ns
     - +0.096 ns
   * - Hold slack, fast corner
     - +0.065 ns
     - +0.065 ns
   * - Sign-off's clock skew (no derate)
     - 0.726 ns
     - 0.613 ns
   * - Port skew of ``clk``
     - 0.343 ns
     - 0.320 ns
   * - Clock pin slew at typical
     - 118.98 ps
     - 118.98 ps
   * - Cells, placed
     - 64,486
     - 64,504
   * - Power at full load (estimate)
     - 139.8 mW
     - 139.9 mW
   * - Static IR drop (estimate)
     - 0.039%
     - 0.039%
   * - ``clk`` insertion, ``make clock-tree`` on sign-off's slow extraction
     - 3.474 ns
     - 3.474 ns
   * - ``clk`` skew, same
     - 0.763 ns
     - 0.643 ns
   * - Earliest sink, same
     - 2.712 ns
     - 2.831 ns
   * - Latest late against earliest early arrival, same
     - 1.021 ns
     - 0.913 ns
   * - Tree cells of ``clk``
     - 1,036
     - 1,049

What was tried after it
-----------------------

Commit fa046da replaced the swap by a new cell of the larger size (named
after the old one with ``_eco_antenna``), with the same location,
orientation and nets, removing the old one. Run r23w ran that stage on a
copy of r18's routed database at six threads (the same 13 trim cells, the
same antenna rounds 7, 2, 1, 1, 0, setup +0.098 ns, hold +0.065 ns on its
extraction), then the touch-up, the flow's report and GDS steps, and
``signoff run signoff/rsd.toml --only routing,parasitics`` on the result:
the same four nets had no or partial parasitics. The cause is therefore not
the swapped cell's pin access, and it was not found in this session (design
review CR-17). The nets' wires end where the or4_1's pins were, though the
stage unrouted them (its log: 5 nets unrouted) before its incremental
global route.

Both new steps are therefore off by default since commit b915533:
the trim with ``RSD_CLOCK_TRIM=1`` and the antenna resize with
``RSD_ANTENNA_RESIZE=1`` turn them on. With both off the post-route stage
is release 1.4's, with its stricter antenna check; run r23x ran it on a
copy of r18's routed database at six threads (commit b915533): the trim
off, antenna rounds 3, 2, 2, 1, 0 as in r18, no net left over its ratio,
setup +0.112 ns and hold +0.065 ns, ``clk`` insertion 3.474 ns and earliest
2.711 ns on its extraction, stage passed in 37.3 min. Its touch-up, the
finish and sign-off were not run on it.

Not met or not run
------------------

- Release 1.5 was not cut. The release command reported every verdict and
  exited 1, as it must on a failure; it did not run the figure scripts
  after the failed record run, which it now does.
- The ECO revision's sign-off, figures and views were not run (CR-18).
- The base's figure scripts, ``--release`` run and hand-off views were not
  run by the script; ``make clock-tree`` was run by hand on the base.
- ``clk`` skew stays pending at release 1.4's 0.763 ns: r24's base measured
  0.643 ns on sign-off's slow extraction (insertion 3.474 ns), but it is not
  signed off, and the trim that gave it is off in the flow.
- No full ``make release`` has been run on the flow as it now stands; it
  takes about four and a half hours (base flow 141 min in this run).
- CI (``bash .ci/run``) passed, 14 steps, in 1,295 s on a clean clone of
  commit 30bb798 with an empty HOME, on this machine beside this run.
