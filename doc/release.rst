Release 1.5
===========

Release 1.5 of ``rsd`` is built from commit f7cbffb by run r27
(``runs/r27-trim-release.rst``), the one command ``make release`` on a
clean clone of that commit with an empty build folder, moved to no other
commit. The commits after f7cbffb up to this file's change hold only
documents, run records, pictures and ``runs/signoff.csv`` as ``--record``
wrote it. The release holds both revisions of the block: the base, for
current customers, and the ECO revision for the drive customer (interface
specification, ECO revision). Both revisions are signed off: ``signoff run`` gives SIGNOFF PASS on each, and so does ``signoff run --release``, and every target of the specification is met in both. This file gives what
the release contains, how it was built and judged, and every item still
open with its best figure. Releases 1.0 to 1.4 (runs r13, r14, r15, r16 and
r18) are described in the same file at their commits; release 1.4 is
commit 7cfb74c's build, described at commit fb92f6c.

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
       r27's databases: PASS for each)
     - ``make handoff``, into ``build/handoff/base`` and ``build/handoff/eco``
   * - Documents
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``,
       ``doc/design_review.rst``, ``runs/``

Layouts, netlists, SPEF, Liberty and GDS are built, never committed.

How it was built and judged
---------------------------

``make release`` ran the base flow to GDS, then the base's ``signoff run
--record``, figure scripts, ``signoff run --release`` and hand-off views
beside the ECO flow, then the same four steps on the ECO revision, each
sign-off run with its own output folder at 4 jobs, and reported every
verdict and figure (``scripts/release.sh``). Every step passed, and the script exited 0 after 5 h 0 min.

Against release 1.4, the post-route stage trims the early clock subtrees on
its own extraction of the routed database (plan, Trim of early subtrees):
13 delay cells in r27, which took the earliest ``clk`` sink from 2.712 to
2.831 ns and skew from 0.763 to 0.643 ns on sign-off's slow extraction,
insertion staying 3.474 ns. Before its first detailed route the stage gives
a larger cell to an antenna pin that its routed input holds over the ratio
with a diode on the net (one or4_1 to or4_4 in r27; design review CR-16,
CR-17), and the stage and its touch-up fail on any net left over its
antenna ratio (CR-15).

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

``clk`` skew, open in releases 1.0 to 1.4, is met in both revisions
(0.643 ns against 0.7 ns), so ``signoff/pending`` has no row. The RTL of
this release has two faults against the interface specification, which no
test of this release's bench shows:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Where it stands
   * - Both: row patches at the full input rate (design review CR-19)
     - interface specification, Input stream and Decoding outcome
     - six row errors in every row behind an SDS with F = 8 leave rows
       uncorrected; mended in the RTL of commit 341800c, whose layout
       (run r28) is not yet signed off
   * - Both: reread entries freed in queue order (design review CR-20)
     - interface specification, Reread handshake
     - an SDS that passes or is dropped behind an unacknowledged reread
       keeps its entry; mended in the same commit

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
     - Base, r18
     - ECO, r18
     - Base, r27
     - ECO, r27
   * - From the bank mode flops
     - 2.735 ns
     - 2.731 ns
     - 2.734 ns
     - 2.746 ns
   * - Into the bank mode flops
     - 1.759 ns
     - 1.550 ns
     - 1.759 ns
     - 1.551 ns
