Release 1.4
===========

Release 1.4 of ``rsd`` is the commit that carries this file, tagged
``v1.4``. It holds both revisions of the block: the base, for current
customers, and the ECO revision for the drive customer (interface
specification, ECO revision). Both revisions are signed off: ``signoff run``
gives SIGNOFF PASS on each, and so does ``signoff run --release``. This file
gives what the release contains, how it was built and judged, and every item
still open with its best figure. Releases 1.0 (tag ``v1.0``, run r13), 1.1
(tag ``v1.1``, run r14), 1.2 (tag ``v1.2``, run r15) and 1.3 (tag ``v1.3``,
run r16) are described in the same file at their tags.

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
       r18's databases: PASS for each)
     - ``make handoff``, into ``build/handoff/base`` and ``build/handoff/eco``
   * - Documents
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``,
       ``doc/design_review.rst``, ``runs/``

Layouts, netlists, SPEF, Liberty and GDS are built, never committed.

How it was built and judged
---------------------------

Run r18 (``runs/r18-clock-tree-release.rst``) built both revisions from one
clean clone with an empty build folder: commit 90b7cb0, moved on to 7cfb74c
before the ECO flow started (``eco/eco_patch.py`` only). ``make signoff``
built the base to GDS and the ECO on its routed database. The sign-off
command refuses ``--record`` and ``--release`` in one run, so
``signoff run --record`` and then ``signoff run --release`` were run by hand
on each revision, with the figure scripts, and then ``make handoff``. The
commits after 7cfb74c up to this file's change are documents, records and
``scripts/clock_tree.py``, which now also prints the late-to-early spread.

Against release 1.3, the core clock's tree is built by
``flow/clock_trunk.tcl`` with limits at every level, an estimate that
follows the route round the macros, buffer points snapped out of the macros
and the write S channel, and delay cells ahead of early subtrees (plan,
sections Clock tree and Derivation of the tree). The ECO patch counts a
clock leaf's registers against its 24-sink limit (design review CR-11).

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
   * - Base and ECO: ``clk`` skew (own script)
     - 0.7 ns
     - 0.763 ns in r18 (insertion 3.474 ns, within 3.5 ns; r16 1.226 ns)
     - the delay cells are chosen on placement parasitics (design review
       CR-10); trial r22 reached 0.643 ns by delay cells in the post-route
       stage on r18's database but left one antenna net, so it is not in
       the flow
   * - Both: dropped SDS's reread entry
     - interface specification
     - no failing test
     - the RTL frees the entry in queue order, not at the drop

The insertion's lower bound from today's pin is 3.17 ns with light loads and
3.43 ns at the limits (plan, Lower bound of insertion). Trial r19 found no
root position with more margin, and trial r21's route-aware estimate moves
the overload from trunks to branches. Design review CR-9, CR-10 and CR-13
are open.

Release 1.5, attempted
----------------------

Release 1.5 was to carry the post-route trim of early clock subtrees (plan,
Trim of early subtrees), the antenna resize, the stricter antenna check of
the post-route stages (design review CR-15, CR-16) and the one-command
release (``make release``). Run r24 ran ``make release`` on a clean clone
of commit 30bb798. Its base reached ``clk`` skew 0.643 ns and insertion
3.474 ns on sign-off's slow extraction, but its ``signoff run --record``
failed on four open nets that the antenna resize left at
``u_buffer/_6736_`` (``runs/r24-release-attempt.rst``), so release 1.5 was
not cut and this file still describes release 1.4. The cause of the opens
was not found; the trim and the resize are off in the flow by default
since, and no full release run has built the flow as it now stands.

Mode select
-----------

The ECO's mode select sits between the buffer banks on the column solver's
start path. Its setup slack at the slow corner on sign-off's extraction, from
``eco/eco_slack.tcl``:

.. list-table::
   :header-rows: 1

   * - Path
     - Base, r18
     - ECO, r18
   * - From the bank mode flops
     - 2.735 ns
     - 2.731 ns
   * - Into the bank mode flops
     - 1.759 ns
     - 1.550 ns
