Release 1.2
===========

Release 1.2 of ``rsd`` is the commit that carries this file, tagged
``v1.2``. It holds both revisions of the block: the base, for current
customers, and the ECO revision for the drive customer (interface
specification, ECO revision). The base is signed off: ``signoff run`` and
``signoff run --release`` give SIGNOFF PASS on it. The ECO revision is not:
one pin of a base net is over the slew limit at the slow corner. This file
gives what the release contains, how it was built and judged, and every
item still open with its best figure. Releases 1.0 (tag ``v1.0``, run r13)
and 1.1 (tag ``v1.1``, run r14) are described in the same file at their
tags.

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
       r15's databases: PASS for each)
     - ``make handoff``, into ``build/handoff/base`` and ``build/handoff/eco``
   * - Documents
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``,
       ``doc/design_review.rst``, ``runs/``

Layouts, netlists, SPEF, Liberty and GDS are built, never committed.

How it was built and judged
---------------------------

Run r15 (``runs/r15-touch-up.rst``) built both revisions in a clean clone
with an empty build folder. ``make finish`` at commit bb7876d stopped in the
post-route stage's judgement on a hold miss; the touch-up stage was added
(commit 53e5108) and the flow restarted from the post-route stage in the
same clone, the stages before it kept by their stamps. The ECO ran on that
routed database, and its touch-up stage was added behind its repair
(commits e884123 and 0198751), restarting the ECO from that stage. Later
commits change documents, records and the sign-off's open items.
``make signoff`` on the release commit rebuilds from the post-route stage
on: the post-route stage's procedures moved to a file of their own and the
touch-up's branches that the base does not take changed after r15's base
was built.

Against release 1.1, the post-route stage buffers clkbuf_16 clock nets from
97% of the slew limit, a touch-up stage on the routed database's own
extraction repairs the hold and slew that remain, and the ECO's repair is
followed by the same touch-up.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``signoff run`` (signoff 1.6d, ``--record``)
     - ``signoff run --release``
   * - base
     - SIGNOFF PASS: 28 passed
     - SIGNOFF PASS: 29 passed
   * - ECO
     - SIGNOFF OPEN: 28 passed; electrical open
     - SIGNOFF FAIL: 29 passed; electrical failed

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
   * - ECO: slew at the slow corner
     - 0.75 ns
     - 1 pin in r15 (0.772 ns); base and ECO 2 pins in r14, 20 in r13, 192
       in r10
     - ``u_input/place40109/A`` on the base net ``net9195``: the ECO's
       repair holds base nets, its antenna rounds load them, and the
       touch-up's ``repair_design`` left this net
   * - Base and ECO: ``clk`` insertion and skew (own script)
     - 3.5 ns, 0.7 ns
     - 3.992 and 1.226 ns in r15 (base; 3.894 and 1.133 ns in r14, 4.178
       and 1.402 ns in r13)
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
     - Base, r15
     - ECO, r15
   * - From the bank mode flops
     - 2.555 ns
     - 2.545 ns
   * - Into the bank mode flops
     - 1.728 ns
     - 1.499 ns
