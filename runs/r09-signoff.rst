r09: the first full sign-off run
================================

``signoff run signoff/rsd.toml -j 12 --record`` (signoff 1.6d) on r09's
final database and GDS, with the configuration of commit 786e4d4, both modes
at the slow, typical and fast corners with the command's own extraction.
The run had not ended when this record was committed: the kit's DRC deck had
run on the GDS for 20 minutes, and lvs, levels, goals, faults and record were
still running or waiting, so there is no verdict yet and runs/signoff.csv was
not written. The lines below are every check that had ended, 28 of 34;
routing (no open, short or router marker), the static IR drop and the proof
against the RTL passed.

The command's lines, as it printed them (long item lists cut):

.. code-block:: text

   signoff 1.6d: rsd-base (block, sky130hd); logs in /var/cache/rsd-build/signoff/rsd-base
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 20 s
   FAIL  structure    5 of 6 items passed, 52 s
           fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[10], apb_pwdata[11], apb...
   PASS  bench        14 of 14 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 122 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
   FAIL  crossings    4 of 5 items passed, 160 s
           fail qualified/*: u_apb.abandoned takes apb_penable with no select, enable or clock gate that follows from a listed synchroniser out of asynchronous ...
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     5 of 5 items passed, 167 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 722 points left out, in rsd_row_solver: the solver state resets to STATE_IDLE and is only ever assigned one of its five named states, so t...
           note: 2 of 722 points left out, in rsd_row_chien: a key's Lambda has a nonzero Lambda_0 and at most six higher coefficients, so a row has at most six...
   PASS  grid         7 of 7 items passed, 320 s
   PASS  gatesim      20 of 20 items passed, 327 s
   PASS  placement    4 of 4 items passed, 333 s
   PASS  macros       7 of 7 items passed, 342 s
   PASS  antenna      1 of 1 items passed, 458 s
   PASS  parasitics   3 of 3 items passed, 495 s
   FAIL  electrical   7 of 19 items passed, 497 s
           fail slew/func/ss_100C_1v60: 1886 pins over; worst u_apb_reset/_20_/A1 4.922 ns (at most 0.75), u_apb_reset/_19_/B 4.922 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 30 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 52.35 fF (at most 27.56), u_buffer/g_macro[2].u_...
           fail slew/func/tt_025C_1v80: 60 pins over; worst u_apb_reset/_20_/A1 3.22 ns (at most 0.75), u_apb_reset/_19_/B 3.219 ns (at most 0.75)
           fail capacitance/func/tt_025C_1v80: 20 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 52.73 fF (at most 27.56), u_buffer/g_macro[2].u_...
           fail slew/func/ff_n40C_1v95: 9 pins over; worst u_apb_reset/_20_/A1 2.251 ns (at most 0.75), u_apb_reset/_19_/B 2.251 ns (at most 0.75)
           fail capacitance/func/ff_n40C_1v95: 4 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 48.34 fF (at most 27.56), u_buffer/g_macro[2].u_s...
           fail slew/shift/ss_100C_1v60: 1886 pins over; worst u_apb_reset/_20_/A1 4.922 ns (at most 0.75), u_apb_reset/_19_/B 4.922 ns (at most 0.75)
           fail capacitance/shift/ss_100C_1v60: 30 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 52.35 fF (at most 27.56), u_buffer/g_macro[2].u...
           fail slew/shift/tt_025C_1v80: 60 pins over; worst u_apb_reset/_20_/A1 3.22 ns (at most 0.75), u_apb_reset/_19_/B 3.219 ns (at most 0.75)
           fail capacitance/shift/tt_025C_1v80: 20 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 52.73 fF (at most 27.56), u_buffer/g_macro[2].u...
           fail slew/shift/ff_n40C_1v95: 9 pins over; worst u_apb_reset/_20_/A1 2.251 ns (at most 0.75), u_apb_reset/_19_/B 2.251 ns (at most 0.75)
           fail capacitance/shift/ff_n40C_1v95: 4 pins over; worst u_buffer/g_macro[1].u_sram/u_macro/dout1[28] 48.34 fF (at most 27.56), u_buffer/g_macro[2].u_...
           note: 176 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   FAIL  slack        35 of 36 items passed, 505 s
           fail setup/func/ss_100C_1v60: -0.6679 ns (at least 0), u_buffer/g_macro[0].u_sram/port0_idle$_SDFF_PP1_/Q to u_buffer_gate/u_cell/GATE; 2 of 25545 en...
           note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
           note: the worst paths are in /var/cache/rsd-build/signoff/rsd-base/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      12 of 12 items passed, 511 s
   OPEN  mutants      1 of 2 items passed, 606 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside); see /var/cache/rsd-build/signoff/rsd-base/mutants/mutant...
           note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 7 (all): rtl/rsd_column_control.sv:358: 'bank_used != 2'b00' stuck at 1, in the logic of u_column_control.busy
           note: survivor 16 (all): rtl/rsd.sv:243: u_column_solver.busy stuck at 0 in 'assign column_enable = core_reset', in the logic of column_enable
           note: survivor 18 (all): rtl/rsd_clock_gate.sv:9: u_drain_gate.enable stuck at 1 at pin GATE of u_drain_gate.u_cell
           note: survivor 26 (all): rtl/rsd_pkg.sv:27: bit 7 of '{shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00)' inverted in '{shifted[6:0], 1'b0} ^ (shift...
           note: survivor 31 (all): rtl/rsd_column_lane.sv:379: bit 3 of the value after 'root_count <= root_count_next;' stuck at 0, in the logic of g_lane[0]....
           note: survivor 102 (control): rtl/rsd_column_control.sv:149: u_column_control.decode_dropped stuck at 0 in 'if (take) begin', in the logic of u_colum...
           note: survivor 104 (control): rtl/rsd.sv:257: 'assign drain_enable = core_reset' stuck at 1 in 'assign drain_enable = core_reset', in the logic of dr...
   PASS  power        4 of 4 items passed, 644 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  constrained  19 of 19 items passed, 717 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  exceptions   3 of 3 items passed, 717 s
   FAIL  clocks       13 of 16 items passed, 718 s
           fail port_skew/func/ss_100C_1v60/clk: 0.62161 ns (at most 0.5), u_drain/out_valid$_SDFFE_PP0P_/CLK at 3.825, mean 4.447; 2 of 298 port registers over
           fail slew/func/tt_025C_1v80: 562.75 ps (at most 150), u_buffer/g_macro[6].u_sram/port1_read_data[2]$_DFF_P_/CLK; 26 of 9027 pins over
           fail slew/shift/tt_025C_1v80: 562.75 ps (at most 150), u_buffer/g_macro[6].u_sram/port1_read_data[2]$_DFF_P_/CLK; 26 of 9027 pins over
   PASS  sdc          23 of 23 items passed, 718 s
   PASS  ir           2 of 2 items passed, 897 s
           note: static, with ideal supplies: VSS over its 77 pin shapes on met5; VDD over its 77 pin shapes on met5
   PASS  routing      6 of 6 items passed, 980 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed, 1456 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
           note: not a full proof: 52 of 27671 compare points rest on 20000 random cycles (g_lane[0].u_lane.evaluator_sum[1], g_lane[0].u_lane.evaluator_sum[2],...

Diagnosis of each failing class:

- structure: 33 inputs that nothing reads, ``apb_paddr[1:0]`` (addresses
  are word addresses) and ``apb_pwdata[31:1]`` (CONTROL bit 0 is the only
  writable bit). A configuration fault, not a design one: commit 44c24a0
  lists them under ``[[allow]]`` with that reason, and ``--only structure``
  then passed, 7 of 7.
- crossings: the synchroniser and qualified entries named ``from =
  ["*"]``, which makes every input asynchronous, so 412 paths from the
  ``in_``, ``out_ready``, ``rr_ack`` and ``apb_`` inputs had no scheme.
  Commit 57baaa4 names the sources (the bridge's request and held request
  registers, the register file's acknowledge and response registers, the
  core reset's stretch), and ``--only crossings`` then passed, 5 of 5.
- slack: the buffer ports' clock gate's enable misses setup by 0.668 ns at
  the slow corner (2 endpoints). It is the OR of the eight wrappers'
  port-idle flags, launched 5.3 ns into the clock tree and carried in 14
  stages across the array to the gate beside the clock pin. It met by
  0.03 ns after the flow's global-route repair; detailed routing and the
  antenna diodes took that away, and the flow has no repair after detailed
  routing.
- electrical: 1,886 pins over the 0.75 ns slew limit at the slow corner (60
  at typical, 9 at fast) and 30 over capacitance. The worst slew, 4.92 ns,
  is test_mode's net, one buf_4 to eight loads across the die; the flow's
  SDC holds test_mode at 0 by case analysis and its repair left the net
  unbuffered. Most of the others are 0.8 to 1.6 ns in the buffer's and the
  lanes' logic, where detailed routing and 4,937 antenna diodes added load
  after the last repair. The capacitance misses are the SRAMs' dout1 pins
  driving capture registers away from the read edge (52.35 fF against
  27.56 fF at worst).
- clocks: two port registers sit 0.62 ns from the mean arrival of their
  clock's port registers (limit 0.5; ``out_valid`` at 3.83 ns against 4.45),
  and 26 clock pins, the capture registers of macro 6's read port at the end
  of one long leaf, see a 563 ps slew at the typical corner (limit 150 ps).
- mutants: unchanged, 25 of 30 against a bar of 26 (already pending).

All of the timing and electrical misses call for the same next stage: an
engineering change on the routed database (read the sign-off parasitics,
repair slew, capacitance and setup, buffer test_mode, legalize the new
cells, reroute the touched nets incrementally, repeat the antenna repair),
scripted as a flow stage. It was not written in this session. Every miss
stands in ``signoff/pending`` with its figure.
