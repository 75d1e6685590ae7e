r09: the first full sign-off run
================================

``signoff run signoff/rsd.toml -j 8 --record`` (signoff 1.6d) on r09's final
database and GDS (flow of commit 103b47e), with the configuration of commit
cf7637a: both modes at the slow, typical and fast corners with the
command's own extraction, DRC with the kit's deck and LVS. It ran for
53 minutes and ended with ``SIGNOFF OPEN``: 25 checks passed, DRC, LVS,
routing, antennas, the static IR drop and the proof against the RTL among
them, and four classes are open. Each open item is a row of
``signoff/pending``, and the command printed each one's row beside its
figure. The run wrote ``runs/signoff.csv``.

An earlier start of the same run, with the configuration of commit 786e4d4,
was stopped after 28 of its 34 checks. Two of its failures were faults of
the configuration, not of the design: ``structure`` counted 33 inputs that
nothing reads (``apb_paddr[1:0]``, word addresses, and
``apb_pwdata[31:1]``, since CONTROL bit 0 is the only writable bit), and
``crossings`` took every input as asynchronous (``from = ["*"]``). Commits
44c24a0 and 57baaa4 list the unread inputs under ``[[allow]]`` and name the
crossings' sources, and both checks pass in the run below.

The command's lines (long item lists cut):

.. code-block:: text

   signoff 1.6d: rsd-base (block, sky130hd); logs in /var/cache/rsd-build/signoff/rsd-base
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 52 s
           note: unread inputs that are listed: 33
   PASS  equiv        6 of 6 items passed, 109 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
   PASS  bench        14 of 14 items passed, 112 s
   PASS  crossings    5 of 5 items passed, 182 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     5 of 5 items passed, 276 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 722 points left out, in rsd_row_solver: the solver state resets to STATE_IDLE and is only ever assigned one of its five named st...
           note: 2 of 722 points left out, in rsd_row_chien: a key's Lambda has a nonzero Lambda_0 and at most six higher coefficients, so a row has a...
   PASS  gatesim      20 of 20 items passed, 412 s
   PASS  placement    4 of 4 items passed, 429 s
   PASS  antenna      1 of 1 items passed, 430 s
   PASS  grid         7 of 7 items passed, 437 s
   PASS  parasitics   3 of 3 items passed, 512 s
   OPEN  electrical   7 of 19 items passed, 512 s
           fail slew/func/ss_100C_1v60: 1886 pins over; worst u_apb_reset/_20_/A1 4.922 ns (at most 0.75), u_apb_reset/_19_/B 4.922 ns (at most 0.75) ...
           fail capacitance/func/ss_100C_1v60: 30 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 52.35 fF (at most 27.56), u_buffer/g_m...
           fail slew/func/tt_025C_1v80: 60 pins over; worst u_apb_reset/_20_/A1 3.22 ns (at most 0.75), u_apb_reset/_19_/B 3.219 ns (at most 0.75) [op...
           fail capacitance/func/tt_025C_1v80: 20 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 52.73 fF (at most 27.56), u_buffer/g_m...
           fail slew/func/ff_n40C_1v95: 9 pins over; worst u_apb_reset/_20_/A1 2.251 ns (at most 0.75), u_apb_reset/_19_/B 2.251 ns (at most 0.75) [op...
           fail capacitance/func/ff_n40C_1v95: 4 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 48.34 fF (at most 27.56), u_buffer/g_ma...
           fail slew/shift/ss_100C_1v60: 1886 pins over; worst u_apb_reset/_20_/A1 4.922 ns (at most 0.75), u_apb_reset/_19_/B 4.922 ns (at most 0.75)...
           fail capacitance/shift/ss_100C_1v60: 30 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 52.35 fF (at most 27.56), u_buffer/g_...
           fail slew/shift/tt_025C_1v80: 60 pins over; worst u_apb_reset/_20_/A1 3.22 ns (at most 0.75), u_apb_reset/_19_/B 3.219 ns (at most 0.75) [o...
           fail capacitance/shift/tt_025C_1v80: 20 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 52.73 fF (at most 27.56), u_buffer/g_...
           fail slew/shift/ff_n40C_1v95: 9 pins over; worst u_apb_reset/_20_/A1 2.251 ns (at most 0.75), u_apb_reset/_19_/B 2.251 ns (at most 0.75) [o...
           fail capacitance/shift/ff_n40C_1v95: 4 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 48.34 fF (at most 27.56), u_buffer/g_m...
           note: 176 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   OPEN  slack        35 of 36 items passed, 516 s
           fail setup/func/ss_100C_1v60: -0.6679 ns (at least 0), u_buffer/g_macro[0].u_sram/port0_idle$_SDFF_PP1_/Q to u_buffer_gate/u_cell/GATE; 2 o...
           note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
           note: the worst paths are in /var/cache/rsd-build/signoff/rsd-base/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      12 of 12 items passed, 519 s
   PASS  macros       7 of 7 items passed, 523 s
   PASS  constrained  19 of 19 items passed, 760 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   OPEN  clocks       13 of 16 items passed, 761 s
           fail port_skew/func/ss_100C_1v60/clk: 0.62161 ns (at most 0.5), u_drain/out_valid$_SDFFE_PP0P_/CLK at 3.825, mean 4.447; 2 of 298 port regi...
           fail slew/func/tt_025C_1v80: 562.75 ps (at most 150), u_buffer/g_macro[6].u_sram/port1_read_data[2]$_DFF_P_/CLK; 26 of 9027 pins over [open...
           fail slew/shift/tt_025C_1v80: 562.75 ps (at most 150), u_buffer/g_macro[6].u_sram/port1_read_data[2]$_DFF_P_/CLK; 26 of 9027 pins over [ope...
   PASS  exceptions   3 of 3 items passed, 761 s
   PASS  sdc          23 of 23 items passed, 772 s
   PASS  power        4 of 4 items passed, 791 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are e...
   PASS  ir           2 of 2 items passed, 1065 s
           note: static, with ideal supplies: VSS over its 77 pin shapes on met5; VDD over its 77 pin shapes on met5
   PASS  routing      6 of 6 items passed, 1134 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   OPEN  mutants      1 of 2 items passed, 1145 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside); see /var/cache/rsd-build/signoff/rsd-base/muta...
           note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan ...
           note: survivor 7 (all): rtl/rsd_column_control.sv:358: 'bank_used != 2'b00' stuck at 1, in the logic of u_column_control.busy
           note: survivor 16 (all): rtl/rsd.sv:243: u_column_solver.busy stuck at 0 in 'assign column_enable = core_reset', in the logic of column_enable
           note: survivor 18 (all): rtl/rsd_clock_gate.sv:9: u_drain_gate.enable stuck at 1 at pin GATE of u_drain_gate.u_cell
           note: survivor 26 (all): rtl/rsd_pkg.sv:27: bit 7 of '{shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00)' inverted in '{shifted[6:0], 1'b0...
           note: survivor 31 (all): rtl/rsd_column_lane.sv:379: bit 3 of the value after 'root_count <= root_count_next;' stuck at 0, in the logic of ...
           note: survivor 102 (control): rtl/rsd_column_control.sv:149: u_column_control.decode_dropped stuck at 0 in 'if (take) begin', in the logic ...
           note: survivor 104 (control): rtl/rsd.sv:257: 'assign drain_enable = core_reset' stuck at 1 in 'assign drain_enable = core_reset', in the l...
   PASS  rtl          7 of 7 items passed, 1350 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
           note: not a full proof: 52 of 27671 compare points rest on 20000 random cycles (g_lane[0].u_lane.evaluator_sum[1], g_lane[0].u_lane.evaluat...
   PASS  lvs          10 of 10 items passed, 1947 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  drc          3 of 3 items passed, 3162 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_input_bytes_per_cycle=4 bench_first_byte_latency_cycles=373 bench_cycles=12081 bench_idle_begin_ns=86344 bench_idle_end_ns=1.2901e+0...
   SIGNOFF OPEN rsd-base (not signed off): 25 passed; open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Diagnosis of each open class:

- slack: the buffer ports' clock gate's enable misses setup by 0.668 ns at
  the slow corner, and the column gate's enable by 0.179 ns (2 endpoints).
  Both gates sit beside the clock pin, 1.08 ns into the tree, while their
  enables are launched 5.1 ns into it. The buffer gate's enable is the OR of
  the eight wrappers' port-idle flags carried across the array in 14
  stages, of which an or4_4 takes 1.33 ns and an or3_4 1.04 ns. It met by
  0.03 ns after the flow's global-route repair; detailed routing and the
  antenna diodes took that away, and the flow had no repair after detailed
  routing.
- electrical: 1,886 pins over the 0.75 ns slew limit at the slow corner (60
  at typical, 9 at fast) and 30 over capacitance. The worst slew, 4.92 ns
  at ``u_apb_reset``, is test_mode's net, one buf_4 to eight loads across
  the die: the flow's SDC holds test_mode at 0 by case analysis and its
  repair left the net unbuffered. Most of the others are 0.8 to 1.6 ns in
  the buffer's and the lanes' logic, where detailed routing and 4,937
  antenna diodes added load after the last repair. The capacitance misses
  are the SRAMs' dout1 pins driving capture registers away from the read
  edge (52.35 fF against 27.56 fF at worst).
- clocks: two of the 298 port registers of clk sit over 0.5 ns from
  their mean clock arrival, ``u_drain/out_valid`` at worst, 0.62 ns early, and 26 clock pins see more than
  150 ps of slew at the typical corner, at worst 563 ps on macro 6's
  read-port capture registers. These are registers that the tree hung on
  fourth-level nets at the end of long wires.
- mutants: 25 of 30 against a bar of 26, unchanged from the earlier runs.

The slack, electrical and clock misses call for a repair stage after
detailed routing on extracted parasitics. It follows as run r10.
