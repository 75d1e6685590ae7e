r11 T: clock tree trials, judged at global route
================================================

These trials built other versions of the designed clock tree on run r11's
placement (flow commit 7309dac) and judged them at the clock tree stage and
at global route, against the tree that run r11 kept. None went on to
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
     - Budget per path
     - r11 tree, detour estimate
     - Budget per path, detour estimate
   * - Insertion delay at the tree stage
     - 3.912 ns
     - 3.330 ns
     - 4.066 ns
     - 3.381 ns
   * - Skew at the tree stage
     - 0.767 ns
     - 0.561 ns
     - 0.972 ns
     - 0.826 ns
   * - Insertion delay after global route
     - 4.026 ns
     - 3.900 ns
     - 4.214 ns
     - 3.847 ns
   * - Skew after global route
     - 0.867 ns
     - 1.096 ns
     - 1.096 ns
     - 1.028 ns
   * - Buffers in the tree of clk
     - 870
     - 1,007
     - 936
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

The last two trials answer CR-2 directly. Each net's load estimate adds the
wire that a route round a macro needs, where a connection from the net's
driver to a pin crosses a macro from side to side (twice the distance to the
macro's nearer end), and a branch group is judged from its branch buffer's
place rather than from its taps alone. On the r11 tree this split the groups
into 57 branches (24 before), each with a trunk buffer at its gate, so the
gates' own loads grew and the tree became slower (4.214 ns). On the budgeted
tree, which keeps four trunk buffers a gate, the estimate took 0.05 ns off
the latest path at global route, but its early subtrees (the buffer clock's
read-data flops beside macro 2 at 2.82 ns) stayed early, since the balancing
can only shrink a buffer within its slew bound (CR-3).

None of the four reaches 3.5 ns insertion or 0.7 ns skew after global
route. The scripts of the trials were not kept, and run r12 keeps the r11
tree.
