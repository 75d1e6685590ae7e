r17: the next clock tree at the clock tree stage and global route
==================================================================

Run r17 built the next clock tree of the plan (section Derivation of the tree) on
run r15's placed database, ran the clock tree stage at 4 threads in a
scratch work folder, and measured both trees with ``scripts/clock_tree.py``
on placement parasitics and, after the flow's global route without its
repair, on global-route parasitics. It was not routed in detail, and
nothing of it was judged by the sign-off command. A rerun of the stage with
the present tree on the same placement gave a database identical to r15's
``4_1_cts.odb`` (same sha1), which is the baseline below.

Changes to the tree
-------------------

``flow/clock_trunk.tcl`` keeps the six levels and clkbuf_16 buffers and
changes the rest:

- Loads are estimated on the pins' bounding box plus the largest detour
  round the macro outlines (the shortest path through the macros' corners
  less the Manhattan distance), at 0.215 fF/um. Leaves keep the bounding
  box.
- The limits are gate 50 fF, trunk 300 fF, branch 300 fF, tap 250 fF, and
  leaf 100 fF with 24 sinks. A gate drives at most six trunk buffers, so a
  clock with more branches shares trunks (buffer clock 11 branches on 6
  trunks, column clock 16 on 6). The worst gate net is 48.8 fF.
- Branch and tap buffers stand where the route from their driver enters
  their loads' bounding box, snapped out of the macros with their halo and
  out of the write S channel (design review CR-4). A tap stays within
  2,500 um of route from its trunk.
- Early subtrees are slowed by a chain of cells ahead of their buffer
  (clkdlybuf4s50_1 down to clkbuf_2, at the plan's measured steps), in place
  of smaller buffers, with a margin of 0.06 ns, over the trunks, branches
  and taps twice and the leaves twice.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Present tree (r15)
     - Next tree (r17)
   * - ``clk`` insertion and skew, placement parasitics
     - 3.718 and 0.857 ns
     - 3.373 and 0.367 ns
   * - Earliest sink
     - 2.861 ns
     - 3.006 ns
   * - Macro clock pins (estimate)
     - 3.220 to 3.530 ns
     - 3.082 to 3.269 ns
   * - Worst tree net slew, placement parasitics
     - 0.703 ns
     - 0.468 ns
   * - Setup WNS and TNS after the stage
     - +0.204 and 0 ns
     - +0.513 and 0 ns
   * - Hold buffers added by the stage
     - 471
     - 424
   * - Tree cells
     - 909
     - 1,036 (94 delay cells)
   * - ``clk`` insertion and skew, global-route parasitics
     - 4.250 and 1.382 ns
     - 3.415 and 0.394 ns
   * - Worst tree net slew, global-route parasitics
     - 1.139 ns
     - 0.531 ns
   * - Worst setup, global route, before repair
     - -0.614 ns
     - -0.196 ns

On global-route parasitics the latest sink (``u_column_solver``'s
``previous[29]`` at x = 1,352 um, y = 1,996 um) takes 0.312 ns from the pin
through the root, 0.503 ns in its gate (55 fF), 0.691 ns in its trunk (346
fF routed against an estimate within 300 fF), 0.753 ns in its branch, 0.687
ns in its tap and 0.464 ns in its leaf. Every level is at its limit, so the
margin to 3.5 ns (0.05 to 0.09 ns) can only grow with lighter loads or
another root position. The earliest sink (3.021 ns) is on a light tap whose
latest leaf is within 0.305 ns of the tree's latest, less than the smallest
cell step plus the margin, so it was not slowed. Run r15's correlation
(sign-off's slew at most 1.12 times global route's on the tree nets) puts
the worst tree net at about 0.595 ns at sign-off, an estimate.

What is not met or not run
--------------------------

- Two branch nets stay over their 300 fF limit on the estimate
  (``branch_column_10`` at 333 fF, ``branch_buffer_3`` at 322 fF), on shared
  trunks whose reach was cut. The column clock needs three branches on some
  trunks.
- 103 of 730 leaves lie more than 10% beyond their sinks' route distance
  (median 1.019, worst 2.57 on a near leaf).
- Not built: sizing the gates and match buffer to equal loads, the check of
  the limits after global route, the finer steps of added wire.
- Not run: detailed route, extraction, sign-off, the typical-corner clock
  pin slew, the fast corner, the ECO patch on the new tree.
