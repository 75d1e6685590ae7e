Release 1.0
===========

Release 1.0 of ``rsd`` is the commit that carries this file, tagged
``v1.0``. It holds both revisions of the block: the base, for current
customers, and the ECO revision for the drive customer (interface
specification, ECO revision). Neither revision is signed off. This file
gives what the release contains, how it was built and judged, and every
item still open with its best figure.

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
       r13's databases: PASS for each)
     - ``make handoff``, into ``build/handoff/base`` and ``build/handoff/eco``
   * - Documents
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``,
       ``doc/design_review.rst``, ``runs/``

Layouts, netlists, SPEF, Liberty and GDS are built, never committed.

How it was built and judged
---------------------------

Run r13 (``runs/r13-release.rst``) built both revisions in a clean clone with
an empty build folder. The base's flow is that of commit 1212494, with the
post-route repair stage of commit d128a4f, which was pulled into the clone
before that stage started. The ECO revision was built by ``make eco-flow``
on the base's routed database with the scripts of commit a5d303a. Later
commits change documents, records and the sign-off's open items, and none of
the inputs that the flow's stamps record, so ``make signoff`` on the release
commit rebuilds the same databases.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``signoff run`` (signoff 1.6d, ``--record``)
     - ``signoff run --release``
   * - base
     - SIGNOFF OPEN: 26 passed; clocks and electrical open
     - SIGNOFF FAIL: clocks, electrical
   * - ECO
     - SIGNOFF OPEN: 25 passed; antenna, slack, clocks and electrical open
     - SIGNOFF FAIL: antenna, slack, clocks, electrical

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
   * - Base: clock slew at the slow corner
     - 0.75 ns
     - 20 pins over in r13 (192 in r10)
     - every pin on a clock-tree net that the router takes round the macros
   * - Base: port skew of ``clk``, slow corner
     - 0.5 ns
     - 0.629 ns in r13
     - the drain's skid registers arrive early; the global route's estimate
       of their tree is off, cause not traced
   * - Base and ECO: ``clk`` insertion and skew (own script)
     - 3.5 ns, 0.7 ns
     - 3.903 and 1.053 ns in r12; 4.178 and 1.402 ns in r13
     - the designed tree's load estimate does not see the macros (design
       review CR-1 to CR-3); trials in run r11 T
   * - ECO: antenna
     - 0 nets
     - 13 nets in r13
     - OpenROAD's repair_antennas crashes placing a diode on the ECO
       database; jumpers alone leave 13
   * - ECO: setup, slow corner
     - 0 ns
     - -0.285 ns in r13 (-1.048 ns on r11's base)
     - the patch and its buffers reach the specification's 300 cells
   * - ECO: slew at the slow corner
     - 0.75 ns
     - 63 pins in r13
     - 19 of the ECO's nets stay over at the 300-cell limit
   * - ECO: clock pin slew at typical
     - 150 ps
     - 175.81 ps, 23 pins in r13
     - new lane flops hang on far leaves of the frozen tree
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
     - Base, r13
     - ECO, r13
   * - From the bank mode flops
     - 2.554 ns
     - 2.227 ns
   * - Into the bank mode flops
     - 1.728 ns
     - 1.503 ns
