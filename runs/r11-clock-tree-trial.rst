r11 T: clock tree with a load budget per path, tried to global route
====================================================================

This trial built a second version of the designed clock tree on run r11's
placement (flow commit 7309dac) and judged it at the clock tree stage and at
global route, against the tree that run r11 kept. It did not go on to
detailed routing, and the flow still builds the first version.

The first version sizes each trunk, branch and tap net on its own. The trial
gave each path from the gates to a leaf a summed load budget of 900 fF for
its trunk, branch and tap nets, split a group until its net stayed under a
third of what the wire to the group's mean left of that budget, let each
gate drive at most four trunk buffers, and then slowed early subtrees by
downsizing their buffers while their output slew stayed under 0.6 ns.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - r11 tree
     - Trial tree
   * - Insertion delay at the tree stage
     - 3.912 ns
     - 3.330 ns
   * - Skew at the tree stage
     - 0.767 ns
     - 0.561 ns
   * - Insertion delay after global route
     - 4.026 ns
     - 3.900 ns
   * - Skew after global route
     - 0.867 ns
     - 1.096 ns
   * - Buffers in the tree of clk
     - 870
     - 1,007

The tree stage's figures use placement parasitics; the global route figures
use parasitics estimated on a global route of each tree alone, with the
flow's layer values but without its repair. Macro clock pins enter both
figures and rest on the SRAM's typical-only model, so they are estimates.

The trial met both limits at the tree stage and missed both after global
route, by 0.40 ns each. Its latest path crosses the centre column of macros
(macros 1, 4 and 7, x = 1,420 to 1,610 um): a branch buffer that the
balancing had made a clkbuf_4 sits south of macro 1 and drives a single tap
north of it. The net was estimated at 113 fF from its pins' bounding box and
carries 264 fF on the global route, so its slew reached 1.20 ns and the path
ended at 3.90 ns instead of 3.18 ns. The downsizing for balance, made on the
bounding-box estimate, is what turned the detour into skew. Both versions
share the cause that design review CR-1 and CR-2 describe: the tree's load
estimate does not see that the router takes a net round the macros.

The trial's script was not kept. Run r12 keeps the r11 tree.
