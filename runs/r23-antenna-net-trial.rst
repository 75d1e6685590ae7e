r23: the antenna net that trial r22 left
========================================

Run r23 traced the data net that trial r22 left over its antenna ratio
(``net38203``) before the trim went into the flow. Every part ran on copies of
run r18's routed database (``5_3_fillcell.odb``) or of r22's output, in
scratch folders; nothing of it was signed off.

Where the net lies
------------------

``net38203`` is driven by ``place38204`` (buf_2) at about x = 2,300 um,
y = 1,518 um, in the read channel east of macro 1, and has seven loads in
``u_buffer``, ``g_lane[4].u_lane`` and the top (``_27_``). The pin over its
ratio is ``u_buffer/_6736_/C`` (or4_1, gate area 0.126 um2): its met1 island
has a side-area ratio of 469.86 against 400. The net was already over in
r18's routed input, with five diodes from the flow's global-route repair,
so it is one of the two antenna nets that the detailed router leaves and
the post-route stage must clear. The nearest of r22's 13 trim cells stands
about 220 um away (``clkbuf_skew_delay_6_clk`` at x = 2,498 um,
y = 1,423 um): no trim cell took a diode's room.

Stage runs
----------

Each row is the post-route stage on a copy of r18's ``5_3_fillcell.odb``;
the counts are the nets over their ratio after the first detailed route and
after each antenna round.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Threads
     - Antenna nets by round
     - Left
   * - r18 (its own log)
     - without trim
     - 6
     - 3, 2, 2, 1, 0
     - none
   * - r22
     - with trim
     - 4
     - 7, 2, 2, 2, 1, 1
     - ``net38203``
   * - r23t
     - with trim
     - 6
     - 7, 2, 2, 2, 1, 1
     - ``net38203``
   * - r23u
     - without trim
     - 4
     - 3, 2, 2, 1, 0
     - none

At the flow's six threads the trimmed stage repeated r22 exactly (the same
13 cells, skew figures and antenna counts), and at four threads the
unchanged stage repeated r18's six-thread counts, so the thread count did
not leave the net. The trim changes the set of nets that the router takes
up again, and with it where the net's diodes join it. Without the trim the
net cleared in the fourth round at both thread counts; with it, it was
still over after the fifth.

Why the diodes do not clear it
------------------------------

In r22's output the net carries ten diodes, five from the flow and five
from the stage's rounds, all in the row beside ``_6736_`` (x = 2,278 to
2,287 um). The ratio at ``_6736_/C`` stayed at 469.86 through every round:
the router joins each new diode to the net away from the pin's met1
island, which the ratio counts alone. Two trials on a copy of r22's output
(4 and 6 threads):

- the whole net's wires removed and routed again in detail: the same
  island, 469.86;
- ``_6736_`` resized from or4_1 to or4_4 (gate area 0.2475 um2 on C), then
  legalized, its five nets routed again and one diode round: the net
  cleared. One other net, ``u_buffer/net36265`` (pin ``place36265/A``,
  buf_4, 650.32 against 400), came over its ratio in that one round; the
  stage's later rounds repair such a net with diodes and, if it stays,
  by the same resize.

What changed in the flow
------------------------

- ``eco_route_antennas`` resizes the cell of any pin that is over its ratio
  in two rounds running, to the smallest size of its function whose gate
  area covers the ratio with 15% to spare, before that round's diodes.
- The stage and the touch-up now fail if any net is left over its antenna
  ratio; before, they passed with as many as their input held, which is how
  r22 passed with one.
- Run r24 found that the resize leaves the resized cell's input nets open
  (design review CR-17); the resize and the trim are off by default since.

The stage as committed
----------------------

Run r23v ran the stage as committed (commit 1728f69) on a copy of r18's
routed database at six threads, then the touch-up. The antenna counts went
7, 2, 1, 1, 0: in the second round ``u_buffer/_6736_``, over since the first
route, was resized from or4_1 to or4_4 and ``net38203`` cleared; the other
net over after the first and second rounds,
``u_buffer/g_macro[6].engine_mask[0]$_DFFE_PP_/D`` (sedfxbp_1), has no size
of its cell with more gate area on D, so the stage left it to diodes, which
cleared it in the fourth round. A pin over its ratio whose cell has no
larger size is therefore left to diodes alone; the stage then fails rather
than passes if the rounds run out.

::

    eco clock: after 13 subtree delay cells: insertion delay 3.478 ns, earliest 2.831 ns, mean 3.116 ns, port registers -0.285 to +0.340 ns from the mean (0 beyond 0.40 ns), ...
    eco: antenna pin u_buffer/_6736_/C at 1.17 of its ratio: u_buffer/_6736_ from sky130_fd_sc_hd__or4_1 to sky130_fd_sc_hd__or4_4
    eco: detailed route left 0 violations after 4 antenna rounds
    eco: after touch-up: setup WNS 0.098 ns slow, 4.109 ns fast, TNS 0.000 ns, hold WNS 0.344 ns slow, 0.065 ns fast, nets over a slew or capacitance limit: 0 data, 0 clock, ...

``scripts/clock_tree.py`` on the touch-up's database with its own slow
extraction: ``clk`` insertion 3.474 ns, skew 0.643 ns, earliest 2.831 ns,
latest late against earliest early 0.913 ns, macro clock pins 2.958 to
3.346 ns, 1,049 tree cells. The stage took 30.0 min and the touch-up 9 min.
Sign-off was not run on r23v; run r24 builds the same stage from a clean
checkout.

``make trim-test`` was run on r18's routed database: with the target
0.3 ns past the latest sink the trim delayed the latest subtrees and the
stage stopped at its check (``trim-test: pass``).
