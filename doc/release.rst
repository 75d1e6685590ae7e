Release 1.7
===========

Release 1.7 of ``rsd`` holds the base of release 1.6, built by run r29
(``runs/r29-clock-guides.rst``), and an ECO revision made again on that base
by run r30 (``runs/r30-eco-antenna-rounds.rst``). Run r30 is the ECO chain
of the release script in r29's clone and build folder, at commit 60304c2,
with r29's ECO layout database and trial r30t's ECO repair database kept.
Commit f74ba7a takes the post-route stage's antenna rounds into the ECO
repair (no ratio margin, clock nets keep their guides; design review CR-21),
and commit 60304c2 puts a touch-up buffer on a net that crosses a macro into
a channel round it rather than beside its driver (CR-23). The base is r29's
database: its flow up to the fill is that of commit 341800c with the
post-route stage of 3c6ff35, and the base's post-route stage at commit
60304c2 on r29's input repeated r29's stage (its database is byte-identical
to r29's). The release holds both revisions of the block: the base, for
current customers, and the ECO revision for the drive customer (interface
specification, ECO revision). Both revisions are signed off: ``signoff run``
gives SIGNOFF PASS on each with ``--record`` and with ``--release`` (the
base's runs are r29's), and every target of the specification is met in
both. This file gives what the release contains, how it was built and
judged, and every item still open with its best figure. Releases 1.0 to 1.6
(runs r13, r14, r15, r16, r18, r27 and r29) are described in the same file
at their commits; release 1.6 is described at commit b826ab1.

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
   * - Hand-off views of both revisions (written and checked from the
       base's database of run r29 and the ECO revision's of run r30: PASS
       for each)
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
verdict and figure (``scripts/release.sh``). The base's steps are those of
run r29 (``make release RELEASE_RESUME=1`` from the post-route stage on run
r28's fill database, commit 3c6ff35; its figure step again at commit
06a7dd7). Run r30 ran the ECO steps in the script's order, with the
ECO's two sign-off runs side by side: the ECO flow from its touch-up on (60 min, with r29's layout and r30t's repair databases kept), the ``--record`` and ``--release`` runs (50 and 49 min), the figure scripts and the hand-off views.

In the ECO repair the rounds without a margin gave 9 diodes, then 1, where
r29's gave 68, then 3, and gave two leaf clock nets of the column clock
their guides again; the repair ended at 187 cells added and moved (r29:
248). The touch-up's first pass buffered five data nets in channels round
the macros and left none over a limit, and the second pass wrote its input
unchanged. Trial r30t, the same ECO repair with the touch-up's buffers
beside their drivers, stopped at the touch-up's second pass with
``g_lane[0].u_lane/net41590`` at 0.80 ns of slew (CR-23).

.. list-table::
   :header-rows: 1

   * - Revision
     - ``signoff run`` (signoff 1.6d, ``--record``)
     - ``signoff run --release``
   * - base (run r29)
     - SIGNOFF PASS: 29 passed
     - SIGNOFF PASS: 30 passed
   * - ECO (run r30)
     - SIGNOFF PASS: 30 passed
     - SIGNOFF PASS: 31 passed

Open items
----------

``signoff/pending`` has no row. The RTL is release 1.6's, which mends the
two faults of release 1.5's (design review CR-19, CR-20), and the bench's
``workload`` (case ``patching``) and ``reread`` runs show each, in both
revisions.

.. list-table::
   :header-rows: 1

   * - Item
     - Where it stands
   * - Post-route stage and ECO repair: diodes on a clock net (design
       review CR-21)
     - a clock net that the antenna rounds give diodes keeps them; in
       trial r29t eleven diodes took the latest ``clk`` sink 10 ps later,
       and the post-route stage stops at its 5 ps bound on such a net. It
       did not arise in r29 or r30, whose rounds put no diode on a clock
       net
   * - Touch-up buffers (design review CR-23)
     - a net over its slew limit gets one buffer a pass, two passes in the
       ECO flow; a net that a buffer in a channel does not bring within
       the limit stops the flow

Design review CR-9, CR-10 (the tree itself is still balanced on placement
parasitics; the trim corrects it after routing) and CR-13 are open, with
no trial of their fixes for this release.

Mode select
-----------

The ECO's mode select sits between the buffer banks on the column solver's
start path. Its setup slack at the slow corner on sign-off's extraction, from
``eco/eco_slack.tcl``, run by hand on each revision's ``6_final.odb`` with
its sign-off run's slow SPEF (in run r30 with ``flow/rsd_func.sdc``):

.. list-table::
   :header-rows: 1

   * - Path
     - Base, r29
     - ECO, r29
     - ECO, r30
   * - From the bank mode flops
     - 3.898 ns
     - 3.842 ns
     - 3.840 ns
   * - Into the bank mode flops
     - 1.479 ns
     - 0.800 ns
     - 0.795 ns
