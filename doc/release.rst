Release 1.1
===========

Release 1.1 of ``rsd`` is the commit that carries this file, tagged
``v1.1``. It holds both revisions of the block: the base, for current
customers, and the ECO revision for the drive customer (interface
specification, ECO revision). Neither revision is signed off: each has one
open sign-off check, electrical, on two pins of one clock net. This file
gives what the release contains, how it was built and judged, and every
item still open with its best figure. Release 1.0 (tag ``v1.0``, run r13)
is described in the same file at that tag.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL of the base, SystemVerilog
     - ``rtl/``
   * - ECO revision's RTL and bench changes, as patches
     - ``eco/rtl.patch``, ``eco/tb.patch`` (``make eco-rtl``)
   * - Reference model and its tests, both revisions
     - ``model/``
   * - Testbench and its cases
     - ``tb/``, ``tests/cases/``
   * - Constraints of the functional and scan shift modes
     - ``flow/rsd_func.sdc``, ``flow/rsd_shift.sdc``
   * - Base flow from RTL to GDS, with the designed clock tree and the
       post-route repair
     - ``flow/``, ``make finish``
   * - ECO script on the base's routed database
     - ``eco/``, ``make eco-flow``
   * - Sign-off configurations and open items
     - ``signoff/rsd.toml``, ``signoff/rsd_eco.toml``, ``signoff/pending``
   * - Hand-off views of both revisions (written and checked from run
       r14's databases: PASS for each)
     - ``make handoff``, into ``build/handoff/base`` and ``build/handoff/eco``
   * - Documents
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``,
       ``doc/design_review.rst``, ``runs/``

Layouts, netlists, SPEF, Liberty and GDS are built, never committed.

How it was built and judged
---------------------------

Run r14 (``runs/r14-clock-repair.rst``) built both revisions in a clean
clone of commit 149a770 with an empty build folder: the base's flow to GDS,
then ``make eco-flow`` on that routed database, then sign-off, the figure
scripts, the release runs and the hand-off views of each. Later commits
change documents, records and the sign-off's open items, and none of the
inputs that the flow's stamps record, so ``make signoff`` on the release
commit rebuilds the same databases.

Against release 1.0, the post-route stage repairs the clock on its
extraction (larger drivers, route-midpoint buffers, delays in front of early
port registers), the ECO's patch keeps the base's failure check, errata
length and read data selection as nets (142 cells against 217), and the
ECO's antenna repair places diodes without crashing.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``signoff run`` (signoff 1.6d, ``--record``)
     - ``signoff run --release``
   * - base
     - SIGNOFF OPEN: 27 passed; electrical open
     - SIGNOFF FAIL: electrical
   * - ECO
     - SIGNOFF OPEN: 28 passed; electrical open
     - SIGNOFF FAIL: electrical

The lock check was not applicable in the clone, which has no lock folder
beside it; ``signoff run --only lock`` passes in the project's own checkout.

Open items
----------

Each open item stands in ``signoff/pending`` with the attempts made on it.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Best figure
     - Where it stands
   * - Base and ECO: slew at the slow corner
     - 0.75 ns
     - 2 pins in r14 (0.7504 ns base, 0.7507 ns ECO); 20 in r13, 192 in r10
     - ``clkbuf_tap_buffer_13_clk/A`` and an antenna diode on the buffer
       clock's branch 4, a clkbuf_16 net round the macros; the post-route
       stage repairs clocks ahead of its antenna rounds, not after them
   * - Base and ECO: ``clk`` insertion and skew (own script)
     - 3.5 ns, 0.7 ns
     - 3.894 and 1.133 ns in r14 (4.178 and 1.402 ns in r13)
     - the designed tree's load estimate does not see the macros (design
       review CR-1 to CR-3)
   * - ECO: bench run ``mixed_limit``
     - in the bench check
     - passes as an extra bench
     - the sign-off command's bench check takes at most twelve runs, and a
       release run does not count an extra bench
   * - Both: dropped SDS's reread entry
     - interface specification
     - no failing test
     - the RTL frees the entry in queue order, not at the drop

Mode select
-----------

The ECO's mode select sits between the buffer banks on the column solver's
start path. Its setup slack at the slow corner on sign-off's extraction, from
``eco/eco_slack.tcl``:

.. list-table::
   :header-rows: 1

   * - Path
     - Base, r14
     - ECO, r14
   * - From the bank mode flops
     - 2.554 ns
     - 2.479 ns
   * - Into the bank mode flops
     - 1.728 ns
     - 1.499 ns
