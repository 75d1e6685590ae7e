r10: repair for sign-off's misses at global route
=================================================

Run of the flow of commit e01d893 at 8 threads, from synthesis through the
GDS, on a new build folder. Synthesis, floorplan, placement and the clock
tree are r09's settings and gave r09's placement (57,524 placed cells);
the tree step's repair again left one setup endpoint. The changes are all
in the global-route stage, the flow's last repair before detailed routing:

- ``flow/global_route.tcl`` gives the flow's repair there margins of 40% on
  slew and 20% on capacitance and a setup margin of 0.3 ns.
- ``flow/grt_repair.tcl``, which ``flow/antennas.tcl`` sources ahead of the
  antenna repair, then buffers clock pins that the tree hung on upper-level
  nets, checks the stream port registers' clock arrivals against their
  mean, buffers ``test_mode``'s port and repairs its net with case analysis
  lifted, splits slow OR gates on near-critical paths into NOR and NAND
  stages (``flow/split_or_gates.tcl``), repairs timing again, and
  legalizes and routes the changed nets.

Why: r09's sign-off run (``r09-signoff.rst``) found 1,886 pins over the slew
limit and 30 over capacitance at the slow corner, the buffer gate's enable
0.668 ns short of setup, 26 clock pins over the clock slew target and two
port registers outside the port skew. The flow had met setup at global route
by 0.03 ns; detailed routing, extraction and the antenna diodes took 0.7 ns
and more from there.

A post-route repair stage (extraction, repair, legalization, incremental
detailed routing) was tried first on r09's database and dropped: the
repair itself ran (setup +0.112 ns and hold +0.054 ns on the extracted
parasitics, 3,196 nets to reroute), but detailed routing on the routed
database stopped in its first iteration with DRT-1010 (a non-orthogonal
wire), also after the wires of every net with a point extension had been
destroyed. A full reroute after it would have doubled the routing time.

Global route
------------

The stage took 41 minutes, 31 of them in the flow's repair with the
margins. Figures from the stage's log
(``5_1_grt.log``, lines starting ``rsd repair:``), on global-route
parasitics, with the counts of ``sta::max_slew_violation_count`` and
``sta::max_capacitance_violation_count`` over both corners:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - Hold WNS
     - Slew pins over
     - Capacitance pins over
   * - The flow's repair with the margins
     - -0.304 ns
     - +0.150 ns
     - 69
     - 2
   * - Clock, port and ``test_mode`` buffers, and repair
     - -0.339 ns
     - +0.105 ns
     - 60
     - 0
   * - Two OR gates split, timing repaired
     - +0.365 ns
     - +0.150 ns
     - 60
     - 0
   * - Legalized and the changed nets routed
     - -0.106 ns
     - +0.150 ns
     - 60
     - 3

- The flow's repair with the margins found 7,754 slew and 132 capacitance
  violations (with the margins), resized 6,719 cells and inserted 1,873
  buffers in 1,756 nets; it took 31 minutes (r09's, without margins: 218
  buffers and 180 resized cells). Its timing repair left one setup
  endpoint (total negative slack equal to the worst) and added 305 hold
  buffers.
- Clock pins at the slow corner: 176 at 0.05 to 0.10 ns, 1,352 at 0.10 to
  0.15, 3,835 at 0.15 to 0.20, 3,642 at 0.20 to 0.25, and 26 apart from
  them at 0.25 to 0.55 ns, each a register on a level-4 net or a drain
  net. Eighteen clkbuf_8 now drive those 26 pins.
- The 282 stream port registers' mean clock arrival was 4.744 ns; the
  earliest, ``u_drain/out_valid``, at 4.521 ns, and the latest, two of
  ``u_core_reset``'s registers, at 5.216 ns (+0.47 ns). None was more than
  0.35 ns early, so no clock was delayed.
- ``test_mode``: the port already fed a clkbuf_16 port buffer, so the new
  buf_8 (``test_mode_buffer43421``) stands between the two, which was not
  needed; the repair then put a buf_16 on the far net.
- Split: ``_39_`` (or3_4, 1.023 ns) and ``g_lane[2].u_lane/_2817_``
  (or4_2, 1.816 ns).
- Legalization moved 1,457 um in all, 24 um at most. Setup fell from
  +0.365 to -0.106 ns once the changed nets were routed.
- The antenna repair (five rounds, 30% margin on the ratio) inserted 1,003
  jumpers and 3,775 diodes (r09: 363 diodes), and its check then found no
  net over the ratio without the margin. The diodes came after the repair
  above, so their load is not repaired.
- The global route had no overflow.

A second look at the stage's database (a scratch session that routed it
again at 4 threads) gave the buffer gate's enable at -0.337 ns. Its path
leaves ``u_buffer/g_macro[0].u_sram/port0_idle`` 5.0 ns into the tree and
crosses the die to the gate beside the clock root (1.1 ns into the tree)
through an or4_4 of 1.15 ns, which was not split, and four buffers of 1.58
ns on the wire. The pins over the slew limit in that
look, after the antenna repair, were antenna diodes and buffers on two
nets of ``u_buffer`` (up to 1.09 ns), and the row clock's level-3 nets, whose
leaf buffers and macro clock pins see 0.84 to 0.94 ns: the tree builder does
not repair its own nets for slew.

Detailed routing and finish
---------------------------

Detailed routing ended with no violation after 14 iterations (57 minutes;
50,103, 27,735 and 25,335 violations in the first three). Its antenna check
then found 113 antenna violations; the flow added 158 diodes and rerouted,
and two more rounds (2 and 1 nets) ended with none. The route stage took
84 minutes and the finish stage 6. With synthesis to the tree (27 minutes)
and global route (41), the run took about 2 h 40 min, the first try of the
global route (below) not counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Setup WNS after global-route repair (global-route parasitics)
     - +0.03 ns
     - -0.106 ns
   * - Cells in the final database (no taps or fill; diodes counted)
     - 65,093, of which 4,937 antenna diodes
     - 65,879, of which 3,936 antenna diodes
   * - Cell area routed
     - 779,897 um2
     - 832,278 um2
   * - Utilization routed (cells and macros over the core)
     - 49.29%
     - 50.13%
   * - ``clk`` insertion and skew, routed (the flow's extraction)
     - 5.34 and 1.57 ns
     - 5.36 and 1.39 ns
   * - Scan flush of the final netlist
     - 9 chains, pass
     - 9 chains (8 x 1,120-1,121 and 60), pass
   * - Four-state reset simulation of the final netlist
     - pass (2,195 checks)
     - pass (2,195 checks)
   * - Idle against full-load standard-cell power (estimate)
     - 5.1%
     - 4.9% (4.784 against 96.808 mW)

The figures after routing come from the project's scripts on
``6_final.odb``, as for r09: ``scripts/utilization.py --stage routed``,
``scripts/cell_count.py``, ``scripts/idle_power.py`` (an estimate),
``scripts/scan_flush.py``, ``scripts/reset_sim.py`` and
``scripts/clock_tree.py`` with the flow's ``6_final.spef``. The routed
picture ``doc/images/routed.png`` is r10's (``make routed-image``).

The first try of this stage stopped in ``flow/split_or_gates.tcl``: its
pattern for OR cells also matched ``nor3_4``, which has no X pin. The
pattern is anchored now. That try also showed that a slew threshold of
0.22 ns on clock pins took whole leaves (3,642 pins run at 0.20 to 0.25
ns), so the threshold is 0.25 ns, above the leaves.

Sign-off
--------

``signoff run signoff/rsd.toml -j 8 --record`` (signoff 1.6d) on r10's final
database and GDS, with the configuration of commit 707c559: both modes at
the slow, typical and fast corners with the command's own extraction, DRC
with the kit's deck and LVS. It ran for 37 minutes and ended with
``SIGNOFF OPEN``: 25 checks passed, DRC, LVS, routing, antennas, the static
IR drop and the proof against the RTL among them, and slack, electrical,
clocks and mutants are open, each item under its row of ``signoff/pending``. The run wrote ``runs/signoff.csv``.

A first run of the same command, with the configuration of commit e01d893,
ended after 38 minutes with ``SIGNOFF FAIL`` on the same figures: the port
skew of ``clk`` met its limit, so ``clocks`` failed on the pending row that
had nothing under it any more ("nothing fails under the pending row
rsd:clocks:port_skew/func/ss_100C_1v60/clk: remove the row"). Commit
707c559 removed that row and set the other rows to r10's figures.

The command's lines (long lines cut):

.. code-block:: text

   signoff 1.6d: rsd-base (block, sky130hd); logs in /var/cache/rsd-build/signoff/rsd-base
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 39 s
           note: unread inputs that are listed: 33
   PASS  bench        14 of 14 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 150 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
   PASS  crossings    5 of 5 items passed, 154 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     5 of 5 items passed, 180 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 722 points left out, in rsd_row_solver: the solver state resets to STATE_IDLE and is only ever assigned one of its five named st...
           note: 2 of 722 points left out, in rsd_row_chien: a key's Lambda has a nonzero Lambda_0 and at most six higher coefficients, so a row has a...
   PASS  grid         7 of 7 items passed, 266 s
   PASS  placement    4 of 4 items passed, 292 s
   PASS  macros       7 of 7 items passed, 293 s
   PASS  gatesim      20 of 20 items passed, 315 s
   PASS  antenna      1 of 1 items passed, 353 s
   PASS  parasitics   3 of 3 items passed, 379 s
   OPEN  electrical   7 of 19 items passed, 379 s
           fail slew/func/ss_100C_1v60: 192 pins over; worst u_buffer/place38585/A 1.829 ns (at most 0.75), ANTENNA_1384/DIODE 1.829 ns (at most 0.75)...
           fail capacitance/func/ss_100C_1v60: 5 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[23] 85.52 fF (at most 27.56), u_buffer/g_ma...
           fail slew/func/tt_025C_1v80: 28 pins over; worst u_buffer/place38585/A 1.207 ns (at most 0.75), ANTENNA_1375/DIODE 1.207 ns (at most 0.75) ...
           fail capacitance/func/tt_025C_1v80: 5 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[23] 84.99 fF (at most 27.56), u_buffer/g_ma...
           fail slew/func/ff_n40C_1v95: 24 pins over; worst u_buffer/place38585/A 0.8246 ns (at most 0.75), ANTENNA_1375/DIODE 0.8245 ns (at most 0.75...
           fail capacitance/func/ff_n40C_1v95: 5 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[23] 76.74 fF (at most 27.56), u_buffer/g_ma...
           fail slew/shift/ss_100C_1v60: 192 pins over; worst u_buffer/place38585/A 1.829 ns (at most 0.75), ANTENNA_1384/DIODE 1.829 ns (at most 0.75...
           fail capacitance/shift/ss_100C_1v60: 5 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[23] 85.52 fF (at most 27.56), u_buffer/g_m...
           fail slew/shift/tt_025C_1v80: 28 pins over; worst u_buffer/place38585/A 1.207 ns (at most 0.75), ANTENNA_1375/DIODE 1.207 ns (at most 0.75)...
           fail capacitance/shift/tt_025C_1v80: 5 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[23] 84.99 fF (at most 27.56), u_buffer/g_m...
           fail slew/shift/ff_n40C_1v95: 24 pins over; worst u_buffer/place38585/A 0.8246 ns (at most 0.75), ANTENNA_1375/DIODE 0.8245 ns (at most 0.7...
           fail capacitance/shift/ff_n40C_1v95: 5 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[23] 76.74 fF (at most 27.56), u_buffer/g_m...
           note: 176 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   OPEN  slack        35 of 36 items passed, 382 s
           fail setup/func/ss_100C_1v60: -0.97296 ns (at least 0), u_buffer/g_macro[0].u_sram/port0_idle$_SDFF_PP1_/Q to u_buffer_gate/u_cell/GATE; 3 ...
           note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
           note: the worst paths are in /var/cache/rsd-build/signoff/rsd-base/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      12 of 12 items passed, 382 s
   PASS  power        4 of 4 items passed, 383 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are e...
   OPEN  clocks       14 of 16 items passed, 510 s
           fail slew/func/tt_025C_1v80: 262.79 ps (at most 150), u_buffer/g_macro[0].u_sram/port1_read_data[6]$_DFF_P_/CLK; 7 of 9027 pins over [open:...
           fail slew/shift/tt_025C_1v80: 262.79 ps (at most 150), u_buffer/g_macro[0].u_sram/port1_read_data[6]$_DFF_P_/CLK; 7 of 9027 pins over [open...
   PASS  exceptions   3 of 3 items passed, 510 s
   PASS  constrained  19 of 19 items passed, 510 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          23 of 23 items passed, 513 s
   PASS  ir           2 of 2 items passed, 613 s
           note: static, with ideal supplies: VSS over its 77 pin shapes on met5; VDD over its 77 pin shapes on met5
   PASS  routing      6 of 6 items passed, 718 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   OPEN  mutants      1 of 2 items passed, 799 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside); see /var/cache/rsd-build/signoff/rsd-base/muta...
           note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan ...
           note: survivor 7 (all): rtl/rsd_column_control.sv:358: 'bank_used != 2'b00' stuck at 1, in the logic of u_column_control.busy
           note: survivor 16 (all): rtl/rsd.sv:243: u_column_solver.busy stuck at 0 in 'assign column_enable = core_reset', in the logic of column_enable
           note: survivor 18 (all): rtl/rsd_clock_gate.sv:9: u_drain_gate.enable stuck at 1 at pin GATE of u_drain_gate.u_cell
           note: survivor 26 (all): rtl/rsd_pkg.sv:27: bit 7 of '{shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00)' inverted in '{shifted[6:0], 1'b0...
           note: survivor 31 (all): rtl/rsd_column_lane.sv:379: bit 3 of the value after 'root_count <= root_count_next;' stuck at 0, in the logic of ...
           note: survivor 102 (control): rtl/rsd_column_control.sv:149: u_column_control.decode_dropped stuck at 0 in 'if (take) begin', in the logic ...
           note: survivor 104 (control): rtl/rsd.sv:257: 'assign drain_enable = core_reset' stuck at 1 in 'assign drain_enable = core_reset', in the l...
   PASS  rtl          7 of 7 items passed, 968 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
           note: not a full proof: 52 of 27671 compare points rest on 20000 random cycles (g_lane[0].u_lane.evaluator_sum[1], g_lane[0].u_lane.evaluat...
   PASS  lvs          10 of 10 items passed, 1263 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  drc          3 of 3 items passed, 2214 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_input_bytes_per_cycle=4 bench_first_byte_latency_cycles=373 bench_cycles=12081 bench_idle_begin_ns=86344 bench_idle_end_ns=1.2901e+0...
   SIGNOFF OPEN rsd-base (not signed off): 25 passed; open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Diagnosis of each open class:

- slack: three endpoints miss setup at the slow corner in func mode, -1.901
  ns in all. The buffer ports' clock gate's enable misses by 0.973 ns (r09:
  0.668): the path leaves ``u_buffer/g_macro[0].u_sram/port0_idle`` 5.05 ns
  into the tree and crosses the die to the gate beside the clock root, 1.08
  ns into the tree, through an or4_4 of 1.39 ns, which the split at global
  route left, and four wire buffers of 2.04 ns in all. Lane 1's
  ``patching`` (-0.572 ns) and ``done_valid`` (-0.357 ns) are new: their
  path runs from ``u_input/word_held`` through the buffer's patch-port
  logic, with an or4b_1 of 1.46 ns, an or4_1 of 1.08 ns and a buf_12 of
  1.47 ns on a long wire into the lane. At global route the repair had met
  setup by 0.365 ns before legalization and left -0.106 ns after it, on
  the flow's estimates; extraction after detailed routing took a further
  0.87 ns on the worst path. Hold is met in both modes at every corner.
- electrical: 192 pins over the 0.75 ns slew limit at the slow corner (28
  at typical, 24 at fast; r09: 1,886, 60 and 9) and 5 over capacitance at
  each corner (r09: 30, 20 and 4). ``test_mode``'s net, r09's worst at 4.92
  ns, is no longer among them. The worst slew, 1.829 ns, is the input of
  ``u_buffer/place38585`` and the twelve antenna diodes on its net; the
  others are antenna diodes and the pins of a few long nets in the buffer
  and the lanes, all loaded after the last electrical repair, and the row
  and column clocks' upper tree nets into their leaf buffers and the clock
  pins of macros 3 to 7, which the tree builder does not repair. The
  capacitance misses are all SRAM read-port outputs (``dout1``) driving
  long wires, the worst macro 1's ``dout1[23]`` at 85.52 fF against 27.56
  fF: the flow buffers the SRAMs' inputs at their pins, not their outputs.
- clocks: 7 of 9,027 clock pins see more than 150 ps of slew at the typical
  corner (r09: 26), the worst 262.79 ps at
  ``u_buffer/g_macro[0].u_sram/port1_read_data[6]``, which hangs on one of
  the 18 clock-slew buffers' nets that the global-route step added. The
  port skew of ``clk``'s port registers is met (r09: 0.62 ns against 0.5).
- mutants: 25 of 30 against a bar of 26, the same five survivors as in r09.

What would come next: a repair after detailed routing on the sign-off
parasitics (blocked by DRT-1010 as above, or a full reroute from the
guides), drivers at the SRAMs' read outputs, a built trunk or buffer
distance for the row and column clocks, and, for the buffer gate's enable,
an RTL change that registers the enable nearer the gate, which needs its
report line under the RTL freeze.
