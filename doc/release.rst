Release 1.3
===========

Release 1.3 of ``rsd`` is the commit that carries this file, tagged
``v1.3``. It holds both revisions of the block: the base, for current
customers, and the ECO revision for the drive customer (interface
specification, ECO revision). Both revisions are signed off: ``signoff run``
gives SIGNOFF PASS on each, and so does ``signoff run --release``. This file
gives what the release contains, how it was built and judged, and every item
still open with its best figure. Releases 1.0 (tag ``v1.0``, run r13), 1.1
(tag ``v1.1``, run r14) and 1.2 (tag ``v1.2``, run r15) are described in the
same file at their tags.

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
   * - Base flow from RTL to GDS, with the designed clock tree, the
       post-route repair and the touch-up
     - ``flow/``, ``make finish``
   * - ECO script on the base's routed database
     - ``eco/``, ``make eco-flow``
   * - Sign-off configurations and open items
     - ``signoff/rsd.toml``, ``signoff/rsd_eco.toml`` with
       ``signoff/rsd_eco_frozen.toml``, ``signoff/pending``
   * - Hand-off views of both revisions (written and checked from run
       r16's databases: PASS for each)
     - ``make handoff``, into ``build/handoff/base`` and ``build/handoff/eco``
   * - Documents
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``,
       ``doc/design_review.rst``, ``runs/``

Layouts, netlists, SPEF, Liberty and GDS are built, never committed.

How it was built and judged
---------------------------

Run r16 (``runs/r16-eco-release.rst``) built both revisions from one clean
clone of commit 9c6b89f, with an empty build folder and no stamps recorded
by hand: ``make signoff SIGNOFF_ARGS=--record`` (the base's flow to GDS,
the ECO on its routed database, ``signoff run`` and the figure scripts on
each), then ``signoff run --release`` on each revision and ``make
handoff``. The commits after 9c6b89f up to this file's change documents and
records only. The base repeated run r15 exactly: its final database has
r15's sha1 (only the GDS differs, by its time stamps), and the figures that
sign-off records are r15's.

Against release 1.2, the touch-up buffers the data nets that its
``repair_design`` leaves over a limit, with the post-route stage's
procedure, and fails when one remains. ``[frozen]`` in the ECO's sign-off
names exactly the 40 cells that the patch adds or sweeps, in a table that
the patch script writes. The ECO's mixed-limit checks run inside the
``limits`` run, which the bench check counts.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``signoff run`` (signoff 1.6d, ``--record``)
     - ``signoff run --release``
   * - base
     - SIGNOFF PASS: 29 passed
     - SIGNOFF PASS: 30 passed
   * - ECO
     - SIGNOFF PASS: 30 passed
     - SIGNOFF PASS: 31 passed

Open items
----------

Each open item stands in ``signoff/pending`` with the attempts made on it.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Best figure
     - Where it stands
   * - Base and ECO: ``clk`` insertion and skew (own script)
     - 3.5 ns, 0.7 ns
     - 3.992 and 1.226 ns in r16 and r15 (base; 3.894 and 1.133 ns in
       r14, 4.178 and 1.402 ns in r13)
     - the designed tree's load estimate does not see the macros (design
       review CR-1 to CR-3); the plan (section Next clock tree) derives the
       next tree, which is not yet built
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
     - Base, r16
     - ECO, r16
   * - From the bank mode flops
     - 2.555 ns
     - 2.545 ns
   * - Into the bank mode flops
     - 1.728 ns
     - 1.499 ns
