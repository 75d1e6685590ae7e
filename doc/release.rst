Release 1.6
===========

Release 1.6 of ``rsd`` is built by run r29 (``runs/r29-clock-guides.rst``):
``make release RELEASE_RESUME=1`` in the clone and build folder of run r28,
moved to commit 3c6ff35, which restarted from the post-route stage on r28's
fill database. That database is r28's ``make release`` from a clean clone
of commit 341800c, whose RTL, constraints and flow up to the fill are those
of 3c6ff35; commit 3c6ff35 changes only the post-route stage's antenna
rounds. The clone then moved to commit 06a7dd7 (the idle power script
alone) after the base's figure step, and to commit 89374f2 (the ECO flow's
touch-up in two passes) before the ECO steps. The commits after 3c6ff35 up
to this file's change hold only those two changes, documents, run records,
pictures and ``runs/signoff.csv`` as ``--record`` wrote it. The release holds both
revisions of the block: the base, for current customers, and the ECO
revision for the drive customer (interface specification, ECO revision).
Both revisions are signed off: ``signoff run`` gives SIGNOFF PASS on each
with ``--record`` and with ``--release``, and every target of the
specification is met in both. This file gives what the release contains, how it was
built and judged, and every item still open with its best figure. Releases
1.0 to 1.5 (runs r13, r14, r15, r16, r18 and r27) are described in the same
file at their commits; release 1.5 is commit f7cbffb's build, described at
commit a058396.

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
       r29's databases: PASS for each)
     - ``make handoff``, into ``build/handoff/base`` and ``build/handoff/eco``
   * - Documents
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``,
       ``doc/design_review.rst``, ``runs/``

Layouts, netlists, SPEF, Liberty and GDS are built, never committed.

How it was built and judged
---------------------------

``make release`` runs the base flow to GDS, then the base's ``signoff run
--record``, figure scripts, ``signoff run --release`` and hand-off views
beside the ECO flow, then the same four steps on the ECO revision, each
sign-off run with its own output folder at 4 jobs, and reports every
verdict and figure (``scripts/release.sh``). In run r29 the base flow step
ran from the post-route stage on. The base's steps passed, but for its
figure step, which stopped at the idle power script (it did not read the
bench's new workload output) and passed at commit 06a7dd7 when run again.
The ECO flow stopped at its touch-up (design review CR-22); after commit
89374f2 the ECO steps ran by hand in the script's order: the ECO flow, its
``--record`` run, figures, ``--release`` run and hand-off views passed,
ending at 05:04 UTC.

Against release 1.5 the RTL keeps two patches in flight on each macro's
port 0 and frees each reread entry at its own event (design review CR-19,
CR-20), and the post-route stage's antenna rounds use no ratio margin and
give each clock net that a round leaves without its wire its guides from
before the round (CR-21). In r29 the stage's one antenna round gave one
diode to one data net, no clock net was routed again, and ``clk`` insertion
stayed at 3.431 ns with skew 0.629 ns on sign-off's slow extraction.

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

``signoff/pending`` has no row. The two faults of release 1.5's RTL
(design review CR-19, CR-20) are mended in this release's RTL, and the
bench's ``workload`` (case ``patching``) and ``reread`` runs show each, in
both revisions.

.. list-table::
   :header-rows: 1

   * - Item
     - Where it stands
   * - Post-route stage: diodes on a clock net (design review CR-21)
     - a clock net that the stage's antenna rounds give diodes keeps
       them; in trial r29t eleven diodes took the latest ``clk`` sink
       10 ps later, and the stage stops at its 5 ps bound on such a net.
       It did not arise in r29, whose rounds put no diode on a clock net
   * - ECO flow's antenna rounds (``eco/eco_repair.tcl``)
     - still a ratio margin of 10% and no guides kept for clock nets

Design review CR-9, CR-10 (the tree itself is still balanced on placement
parasitics; the trim corrects it after routing) and CR-13 are open, with
no trial of their fixes for this release.

Mode select
-----------

The ECO's mode select sits between the buffer banks on the column solver's
start path. Its setup slack at the slow corner on sign-off's extraction, from
``eco/eco_slack.tcl``, run by hand on each revision's ``6_final.odb`` with
its sign-off run's slow SPEF:

.. list-table::
   :header-rows: 1

   * - Path
     - Base, r27
     - ECO, r27
     - Base, r29
     - ECO, r29
   * - From the bank mode flops
     - 2.734 ns
     - 2.746 ns
     - 3.898 ns
     - 3.842 ns
   * - Into the bank mode flops
     - 1.759 ns
     - 1.551 ns
     - 1.479 ns
     - 0.800 ns
