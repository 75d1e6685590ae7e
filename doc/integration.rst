Integration notes
=================

``rsd`` is delivered as a hardened block for the chip's read path. It sits
between the read formatter, which drives the input stream from the west, and
the buffer manager, which takes the output stream on the east. APB and the
reread handshake come from the north, and the clock, resets and test ports
from the south.

The figures in these notes come from release 1.7: the base of run r29
(its sign-off runs ``rsd-base`` and the views that ``make handoff`` wrote
from its database) and the ECO revision of run r30 (``rsd-eco`` and its
views), unless another run is named. The pins, the outline and the port
budgets are those of release 1.3.

Clocks and resets
-----------------

Give ``clk`` 75 MHz and ``pclk`` 50 MHz. The two are treated as asynchronous,
so you may derive them from unrelated sources. ``rst_n`` and ``presetn`` may be
asserted and released at any time, one without the other. Each is
synchronized inside the block, so the chip needs no reset synchronizer for
them. You must hold each low for at least two cycles of its own clock,
because each reaches the logic only through the D input of a two-flop
synchronizer and a one-cycle pulse can be missed. The block holds
``in_ready``, ``out_valid`` and ``rr_req`` low during its stretched core
reset, and ``apb_pready`` low during its stretched APB reset.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Both clocks have their own trees inside the block, from the pin to every
register and macro. When you build the chip's tree, treat ``clk`` and
``pclk`` as sinks with the insertion delay below, so that the block's
registers are clocked together with the registers that they talk to. The
port budgets count from the mean arrival, which is therefore the figure to
balance to.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival at the registers
     - ``clk`` earliest to latest in the timing model
     - ``pclk`` mean arrival at the registers
   * - ss_100C_1v60
     - 2.923 ns
     - 2.599 to 3.197 ns
     - 0.588 ns
   * - tt_025C_1v80
     - 1.634 ns
     - 1.428 to 1.797 ns
     - 0.341 ns
   * - ff_n40C_1v95
     - 1.079 ns
     - 0.946 to 1.185 ns
     - 0.234 ns

The figures are those of the base in run r29, and the ECO revision's mean
arrivals in run r30 are 2.924, 1.635 and 1.079 ns for ``clk`` (earliest to latest
2.599 to 3.197, 1.428 to 1.797 and 0.946 to 1.185 ns) and the base's for ``pclk``. Every figure is a rising edge
from the clock pin, with the SDC's 5% derate. The mean arrivals are printed
by the sessions that write the timing models and listed in the hand-off's
manifest. The ranges are the models' ``min_clock_tree_path`` and
``max_clock_tree_path``, which leave out the macros' clock pins. Sign-off
reads its mean arrivals with a buf_4 driving each clock pin, as its SDC sets,
and so gives 2.993 ns for ``clk`` at ss_100C_1v60. On sign-off's slow-corner
extraction, ``make clock-tree`` reads a latest ``clk`` arrival of 3.431 ns
with the macros counted, within the specification's 3.5 ns, and a skew of
0.629 ns, within its 0.7 ns, in the base; the ECO revision reads
the same 3.431 and 0.629 ns. The ECO revision keeps the base's tree, and its new flops hang
on existing leaves.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - in_data, in_valid, in_first, in_sds
     - arrive within 5.3 ns of the clock
   * - in_ready, out_*, out_ready
     - 6.7 ns each way
   * - sts_*, rr_req, rr_sds, rr_ack
     - 6.0 ns each way
   * - apb_* (against pclk)
     - 9.0 ns each way
   * - scan_in, scan_out (shift, 25 MHz)
     - 10 ns each way

The block was signed off with every input driven by a
sky130_fd_sc_hd__buf_4 and every output loaded with 20 fF. The timing models
carry neither, so your own timing applies your drivers and loads.

Pins
----

Every signal pin is on the die edge, on met3 on the west and east edges and
on met2 on the north and south edges. ``rsd_pins.txt`` in the hand-off lists
each pin with its edge, its order along the edge and its centre. The table
gives the order along each edge, from south to north on the west and east
edges and from west to east on the north and south edges. A bus is kept
together in bit order, bit 0 first, at a pitch of 1.36 um on met3 and 0.92 um
on met2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order along the edge (position of the first pin)
   * - West (x = 0)
     - 43
     - in_sds[7:0] (y = 1,451.46 um), in_valid, in_ready, in_first,
       in_data[31:0] (last at y = 1,809.14 um)
   * - North (y = 2,127.04)
     - 93
     - rr_ack (x = 2,459.39 um), rr_req, rr_sds[7:0], apb_pwdata[31:0],
       apb_pwrite, apb_paddr[11:0], apb_prdata[31:0], presetn, apb_penable,
       apb_pready, apb_psel, pclk (x = 2,942.39 um), apb_pslverr
   * - East (x = 2,965.62)
     - 74
     - out_data[31:0] (y = 676.26 um), out_valid, out_first, out_ready,
       out_last, sts_corrected_columns[7:0], sts_sds[7:0],
       sts_failed_columns[7:0], sts_erasure_mode, sts_fail,
       sts_failed_rows[5:0], sts_corrected_rows[5:0] (y = 1,553.46 um)
   * - South (y = 0)
     - 22
     - scan_in[8:0] (x = 2.07 um), scan_en, scan_out[8:0],
       clk (x = 1,482.81 um), test_mode, rst_n (x = 2,537.59 um)

The die is 2,965.62 x 2,127.04 um. The pins were placed from the floorplan
(``flow/pins.tcl``), so they are the same in both revisions.

Power and layers
----------------

The block's supplies are VDD and VSS, and its supply pins are its met5
horizontal straps. Signals use met1 to met4 only, and met5 belongs to the
chip grid. Inside the block, met1 rails are joined to met4 vertical straps
(1.6 um wide at a pitch of 27.14 um), and those to the met5 straps. The SRAM
macros take their supply (vccd1 and vssd1) from the met5 straps where these
cross the macros' met4 rings.

The chip grid must meet the block's met5 straps. Each rail has 77 straps,
1.6 um wide, at a pitch of 27.2 um, running from x = 10.12 um to x = 2,956.42
um. In block coordinates the strap centres are at these heights:

.. list-table::
   :header-rows: 1

   * - Rail
     - Centre of the first strap
     - Centre of the last strap
   * - VSS
     - y = 24.48 um
     - y = 2,091.68 um
   * - VDD
     - y = 38.08 um
     - y = 2,105.28 um

Continue the chip's met5 straps over the block on these tracks, or join them
there, so that every strap is fed. Do not route other met5 over the block.

IR drop
~~~~~~~

Sign-off analysed static IR drop with every met5 strap shape of each rail
taken as an ideal supply, the typical corner, the activity of the bench's
sustained workload (135.7 mW in all) and 4 mW for each SRAM. It found a
drop of 0.71 mV (0.039%) on VDD and 0.689 mV (0.038%) on VSS, against the
specification's 3% per rail. Because drops at the two levels add, the chip's
share of the limit, up to the block's straps, is 3% less the block's 0.04%
per rail. Note that the block's figure assumes each strap at its supply along
its whole length. Where the chip grid feeds the straps at some points only,
the drop along the straps counts in the chip's share.

Test
----

In functional mode, tie ``scan_en`` and ``test_mode`` low. In shift mode both
are high, both clocks run at 25 MHz, every clock gate is open, and each reset
synchronizer is bypassed so that ``rst_n`` and ``presetn`` control the resets
directly. Chains 0 to 7 are on ``clk`` and chain 8 on ``pclk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 7
     - clk
     - 1,184 each, 1,185 in chain 3
     - scan_in[0] to [7], scan_out[0] to [7]
   * - 8
     - pclk
     - 60
     - scan_in[8], scan_out[8]

Every one of the base's 9,533 flops is a scan flop and in a chain, and no
chain inverts. The SRAMs are in no chain. The figures come from the scan
flush script on r29's base 6_final.odb, which also shifted a pattern through
every chain. The chains were stitched by placement, so their order and
lengths differ from run to run (r27: 1,126 or 1,127 flops a core chain),
and the ECO revision adds flops to them (r30's ECO: 1,184 to 1,193 flops a
core chain).

Timing views and corners
------------------------

``make handoff`` writes the views of each revision from its finished flow
results, into ``build/handoff/base`` and ``build/handoff/eco``. Give
``HANDOFF_VARIANT=base`` or ``HANDOFF_VARIANT=eco`` for one revision, and
``HANDOFF_DIR`` for another folder. The target never runs a flow stage. It
stops when the revision's 6_final.odb or 6_final.gds is missing, and when
the check of its views fails.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Content
   * - rsd.gds
     - every
     - the flow's final layout
   * - rsd.lef
     - every
     - abstract with pins and obstructions on met1 to met4, VDD and VSS on met5
   * - rsd_pins.txt
     - every
     - pin order by edge, and the supply straps
   * - rsd.v
     - every
     - netlist without supplies, fill, decap and taps
   * - rsd_power.v
     - every
     - netlist with supplies and every instance
   * - rsd_func.sdc, rsd_shift.sdc
     - every
     - constraints of the functional and the scan shift mode
   * - rsd_ss_100C_1v60.lib, .spef
     - ss, 1.60 V, 100 C
     - timing model, and parasitics from the max RC rules
   * - rsd_tt_025C_1v80.lib, .spef
     - tt, 1.80 V, 25 C
     - timing model, and parasitics from the nominal RC rules
   * - rsd_ff_n40C_1v95.lib, .spef
     - ff, 1.95 V, -40 C
     - timing model, and parasitics from the min RC rules
   * - manifest.rst
     - every
     - each file with its checksum, the sign-off run and the flow commit

Each timing model is written by OpenSTA's ``write_timing_model`` in a session
that loads only its own corner. With several corners loaded, the fast model
takes the slow corner's clock-to-output and hides hold misses at the top.
With the slow corner loaded as well, r11's fast model gave ``out_valid``
4.036 ns in place of 1.391 ns, and the check below failed on it.

The session reads the corner's SPEF and ``flow/rsd_func.sdc`` with the clocks
propagated, and with ``set_driving_cell`` and ``set_load`` taken out, since
the model would otherwise count the input driver into every arc and the
output load into every table. The models therefore describe the functional
mode only. The shift mode has no model, and you time it at the chip with the
netlist and SPEF.

The SRAM has a typical Liberty model only, which is read at every corner, so
timing through it is an estimate at the slow and the fast corner. The SDCs
derate the SRAM's delays by 10% early and late.

The SPEF files are extracted as sign-off extracts them: OpenROAD's extraction
with the PDK's max, nominal and min rules and the kit's resistance of each
via cut. The block is flat, and its instance and net names keep their module
path with a slash (``g_lane\[1\]\.u_lane/net32143``), so the SPEF's divider
is ``|``. OpenSTA reads the files onto ``rsd.v`` as they are, and at the chip
with ``read_spef -path``. ``rsd.v`` keeps the antenna diodes, which the SPEF
names.

The SDCs are the block's own. They source the sign-off command's helper
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which finds the register
nearest the mean clock arrival and takes it as the reference pin of every
port budget. They time the block alone, so at the chip you use the timing
models or the netlist with its SPEF instead.

``make handoff`` checks the views of each revision before it writes the
manifest, and ``make handoff-check-base`` runs the check alone. The check
fails when any of these holds:

- a view is missing or empty,
- the abstract does not read back as a block of the die's size with every
  signal port and VDD and VSS,
- OpenSTA cannot read a model, or its cell lacks a port, or its nominal
  temperature and voltage are not its corner's,
- a clock-to-output or clock tree delay is not larger at the slow corner than
  at the typical one, and at the typical than at the fast one,
- the netlists do not hold the database's instances (all of them with
  supplies, all but fill, decap and taps without), or ``rsd.v`` does not link,
- OpenSTA cannot read a SPEF onto ``rsd.v``, or leaves a driver partly
  annotated,
- a SPEF differs from sign-off's extraction of the same revision, where that
  sign-off run exists.

On r11's views, r13's base views and r14's views of both revisions it passed. In r11's models, the clock-to-output delay of
``out_valid`` at the smallest load is 4.010 ns at ss, 2.139 ns at tt and
1.391 ns at ff. 7,113 drivers have no wire in every SPEF, mostly the unused
``Q_N`` outputs of scan flops and the unread APB inputs.

Revisions
---------

The block ships in two revisions, the base and the ECO revision. Their
functional difference is given in the interface specification, section ECO
revision: erasure-only decoding starts at three failed rows instead of five,
a mixed column with ``2e + F`` above 6 fails, and ``MIXED_LIMIT_COUNT``
counts such columns (it reads 0 in the base). The ports and the register map
are the same.

The ECO revision is made by a script on the base's routed database, which
keeps the macros, the pins and the clock tree, and adds or moves at most 300
cells. Its new flops join existing clock gate leaves and scan chains. The
outline, the abstract's pins, the supply straps and the pin order are
therefore the same, and you can place either revision in the same place. The
GDS, the netlists, the SPEF and the timing models differ, and so may the
lengths of the scan chains. Take every view from the same revision's
hand-off folder.

Its results are in ``build/flow/results/sky130hd/rsd/eco`` and its sign-off
output in ``build/signoff/rsd-eco``, and ``make handoff`` writes its views
beside the base's.

Open items
----------

Both revisions are signed off: the base's sign-off runs of r29 and the ECO
revision's of r30 gave SIGNOFF PASS with ``--record`` and ``--release``, and
no item stands on the pending list. ``clk`` skew is 0.629 ns in both revisions, within the
specification's 0.7 ns.

The SRAM's timing at the slow and fast corners is an estimate in every view.

Layout figure scripts
---------------------

Three scripts measure the layout figures that the sign-off command does not:
utilization, the count of placed cells, and clock insertion and skew. Each
reads a database of the flow from ``build/flow/results/sky130hd/rsd/base``,
prints its figures with their limits, and ends with a line that reads PASS or
FAIL. It exits with 0 on a pass, 1 when a figure is past its limit, and 2 when
it cannot run (a missing file, a tool error or no verdict). Run them with ``python3`` from
the project's root, which starts ``openroad -python`` for you.

.. list-table::
   :header-rows: 1

   * - Script
     - Database
     - Figure
     - Limit
   * - ``scripts/utilization.py --stage floorplan``
     - 2_floorplan.odb
     - synthesized cell and macro area over the core
     - 45% +- 0.5
   * - ``scripts/utilization.py --stage routed``
     - 6_final.odb, every signal net routed
     - placed cell and macro area over the core
     - 70%
   * - ``scripts/cell_count.py``
     - 3_place.odb or later, every cell placed
     - standard cells without taps, fill and decap
     - 72,000, the specification's ceiling (planned about 57,500)
   * - ``scripts/clock_tree.py``
     - 4_1_cts.odb or later
     - latest arrival (insertion) and latest minus earliest arrival (skew) of
       ``clk`` and of ``pclk``
     - 3.5 ns and 0.7 ns

Utilization is the area of standard cells and macros over the core area, the
way the plan (section Floorplan) sizes the core. Taps, fill and decap are left
out. At the floorplan the script judges the synthesized area, since the scan
flops that replace plain flops after the core is sized add about one point,
and it prints the database's own figure beside it. The standard-cell area over
the core outside the macros and their halos is printed for reference. The
routed ceiling of 70% is a working value until a limit is specified. After
placement the script also prints how much of a 200 um square around the column
mode select (the ``erasure_mode`` registers of ``u_column_control``) cells
fill, which is the room that the ECO's failure check needs there.

The clock script reads the slow Liberty of the cells, the SRAM view in
``build/flow/views``, the database and ``flow/rsd_func.sdc`` with the clocks
propagated. It estimates parasitics from placement, or reads SPEF if you give
``--spef``. Its sinks are the clock pins of every register and the ``clk0``
and ``clk1`` pins of the eight macros, and the clock gates are left out. An
arrival is the rising edge at the pin, late, from the clock edge that
launched it, and so includes the SDC's 5% late derate. The script fails when
a sink has no clock arrival or a clock has no tree buffers, and it lists the
latest and earliest sinks of each clock.

For example, you run these after a full flow run:

::

    python3 scripts/utilization.py --stage floorplan
    python3 scripts/cell_count.py
    python3 scripts/clock_tree.py --odb build/flow/results/sky130hd/rsd/base/4_1_cts.odb
    python3 scripts/utilization.py --stage routed

Use ``--odb`` to name another database, ``--max-cells`` and ``--max-pct`` to
try other limits. Two generators in ``tests/cases`` write faulty databases
into ``build/figures/cases`` and expect the scripts to fail on them. They end
with a count of passed and failed cases.

.. list-table::
   :header-rows: 1

   * - Generator
     - Faults
   * - ``figures_extra_cells.py``
     - six macro-sized areas of buf_16 and 1,000 each of decap and fill added
       to 3_place.odb, a cell limit of 1,000, a synthesized area 10% low
   * - ``clock_tree_late_sink.py``
     - four delay cells ahead of macro 0 ``clk0``, macro 7 ``clk1``
       disconnected, both in copies of 4_1_cts.odb

Idle power
----------

The four clock gates stop the row path, column path, buffer and drain when
they have no work, and idle standard-cell power must stay at or below 15% of
standard-cell power at full load (the plan, section Clocks, resets and modes).
The sign-off command measures total power on the workload alone, so
``scripts/idle_power.py`` measures this ratio. Run it from the project's root:

::

    python3 scripts/idle_power.py

It reads the newest of 6_final.odb, 5_route.odb and 4_1_cts.odb in
``build/flow/results/sky130hd/rsd/base``, or the database that you give with
``--odb``. It prints both figures and their ratio, and ends with a line that
reads PASS or FAIL. It exits with 0 on a pass, 1 when a figure is past its
limit, and 2 when a file is missing, a tool or the bench fails, or an expected
line is not found. A run takes about 4 minutes, 2 of them to build the bench
the first time, and uses at most three threads. Its files go to
``build/power``.

Activity comes from the RTL bench, built with Verilator under
``tb/rsd_power_tb.sv``, which writes a SAIF trace and stops the run at a given
time. The PDK's SRAM model is used with its access messages turned off. Each
run is simulated in full and then traced to the start and to the end of its
window, and the difference of the two traces is the window's activity.

.. list-table::
   :header-rows: 1

   * - Run
     - Window
   * - idle
     - ``idle_begin_ns`` to ``idle_end_ns`` of the bench, the 3,200 cycles
       without traffic after the light case
   * - workload
     - first output word to last input word, about 8,670 cycles with the
       input at full rate and the output draining

OpenROAD reads the typical Liberty (tt_025C_1v80) of the cells and of the
SRAM, the database, ``flow/rsd_func.sdc`` with the clocks propagated once a
tree exists, and parasitics estimated from placement, or the SPEF beside
6_final.odb when there is one. The typical corner is the one that the sign-off
power figure uses and the only one that the SRAM has.

The simulated activity goes on the register outputs, found by the RTL name
that synthesis keeps in each flop's instance name, on the outputs of the clock
gates and SRAMs, on the input ports and on the drivers of nets that keep an
RTL name. Tie outputs and unconnected inputs are held constant. OpenSTA
propagates activity to every other pin, without glitches. The script reads a
copy of the SRAM Liberty without its clock-to-output arcs, since OpenSTA would
otherwise leave the read data without activity. Standard-cell power is the
total less the eight SRAMs.

The check fails when any of these holds:

- the ratio is above 15%,
- fewer than 98% of the registers get simulated activity,
- a clock gate output, SRAM output or input port gets none,
- more than 1% of the pins stay at OpenSTA's default activity or get none.

A register without simulated activity takes the activity of its D input,
which is itself an estimate, so about 180 of the 9,000 registers may go
without. To see the check fail, give ``--idle-run workload``, which takes the
workload's activity for idle as well and gives a ratio of 100%.

Both figures are estimates, since they rest on RTL activity and on the
typical-only SRAM model. Propagation overstates the activity of the XOR
networks in the syndrome, lane and solver units, by six to seven times on the
nets that keep RTL names. The full-load figure is therefore high and the ratio
low, and the script also prints the ratio with full-load combinational power
left out, which bounds it from above.

.. list-table::
   :header-rows: 1

   * - Database
     - Idle
     - Full load
     - Ratio
     - Ratio without full-load combinational power
   * - 4_1_cts.odb of run r06
     - 5.59 mW
     - 99.2 mW
     - 5.6%
     - 8.1%

At idle, most of the standard-cell power is in the part of the clock tree
that keeps running (3.2 mW) and in the units on the ungated clock, chiefly the
register file and the region manager (about 0.9 mW each).

Scan flush simulation
---------------------

The scan flush shifts a known pattern through every chain of the netlist and
checks that each ``scan_out`` gives it back after exactly the chain's length.
Run it from the project's root once the clock tree stage has run:

::

    python3 scripts/scan_flush.py

Without an argument the script writes a netlist from ``6_final.odb``, or from
``4_1_cts.odb`` while the flow has not finished, into ``build/netsim/netlist``
and leaves out the tap, fill, decap and diode cells. You may name another flat
netlist or database instead. The script first traces each chain from
``scan_in`` to ``scan_out`` through buffers and inverters, counts its flops
and finds the clock port of each flop. It fails when a chain is missing or
open, when a scan flop is in no chain, when a chain is on the wrong clock,
when an SCE pin is not driven from ``scan_en``, or when a synchronizer's first
stage is not followed by its second stage.

The bench ``tb/rsd_scan_tb.sv`` then runs in Verilator with the cell library's
functional models and the SRAM model. It holds ``test_mode`` and ``scan_en``
high and both resets inactive, runs ``clk`` and ``pclk`` at 25 MHz, and shifts
for the length of the longest chain plus 64 cycles. Each chain's pattern
starts with 00110011 and goes on with a 16-bit LFSR sequence seeded by the
chain's number, so a chain that is a flop longer or shorter than traced, or
that takes another chain's input, fails. On a mismatch the bench prints the
delay at which the pattern does appear, if any. The SRAMs are in no chain,
and their model is copied into ``build/netsim/models`` with its memory
declared ahead of its first use, which Icarus needs, and its access messages
off.

Verilator has two states. It gives every flop a random start value, so a flop
that the shift does not reach shows as a mismatch rather than as X. Add
``--simulator icarus`` to run the same bench in Icarus, in which every flop
starts unknown and an X at ``scan_out`` fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Shift
   * - Verilator, two build jobs
     - 220 s
     - 4 s
   * - Icarus
     - 11 s
     - 177 s

The run with ``--cut-chain N`` ties the SCD pin of the middle flop of chain
``N`` low in a copy of the netlist. It ends with PASS only when chain ``N``,
and no other chain, fails the flush.

The flush does not check timing, since the models have no delay (the shift
timing is in STA with ``rsd_shift.sdc``). It runs no capture cycle and no test
pattern, so it says nothing about fault coverage, and it does not check that
``rst_n`` and ``presetn`` reach the flops directly in test mode.

Four-state reset simulation
---------------------------

The reset simulation starts the netlist with every flop unknown, resets it,
and checks that no control output is X or Z afterwards. Run it from the
project's root:

::

    python3 scripts/reset_sim.py

It picks or takes the netlist as the scan flush does, and runs the bench
``tb/rsd_reset_tb.sv`` in Icarus with the cell library's functional models.
The flops have a clock-to-output delay of 1 ns and every other cell none, so
that no flop sees its input change in the delta cycles of the zero-delay clock
tree. ``test_mode``, ``scan_en`` and every other input are 0. ``clk`` runs at
75 MHz and ``pclk`` at 50 MHz. The bench goes through these phases:

#. Both resets low for 32 ``clk`` cycles, then released, then 400 cycles.
#. ``rst_n`` alone low for 20 cycles, then 400 cycles.
#. ``presetn`` alone low for 20 ``pclk`` cycles, then 400 ``clk`` cycles.

The outputs are checked in the middle of every cycle of their clock from the
eighth ``clk`` cycle of the first reset. Besides, ``in_ready``, ``out_valid``
and ``rr_req`` must be low from the third ``clk`` cycle of a core reset to the
16th after its release, and ``apb_pready`` likewise within an APB reset up to
the eighth ``pclk`` cycle after it.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Must be known
   * - in_ready, out_valid, out_first, out_last, rr_req
     - in every ``clk`` cycle
   * - apb_pready, apb_pslverr
     - in every ``pclk`` cycle
   * - out_data
     - while ``out_valid`` is high
   * - sts_*
     - while ``out_valid`` and ``out_last`` are high
   * - rr_sds
     - while ``rr_req`` is high
   * - apb_prdata
     - while ``apb_pready`` is high
   * - scan_out
     - never in functional mode

With all inputs at 0 no qualifier rises, so the data outputs in the table are
in fact never checked. On the netlist of 78,000 cells, Icarus compiles the
bench in about 10 s and simulates its 17.7 µs in about 12 s.

Two runs check the check. ``--cut-reset PORT`` ties the D pin of the flop that
drives ``PORT`` through buffers to its own Q in a copy of the netlist, so that
the flop keeps its unknown start value. ``--reset-x`` drives ``rst_n`` unknown
during the first reset. Each ends with PASS only when the check fails.
``in_ready`` comes from logic rather than straight from a flop, so
``--cut-reset`` does not take it.

The reset simulation checks no timing, neither reset recovery nor removal, and
no traffic. Since the gate models are pessimistic about X, a failure may come
from the models rather than the circuit, and should be traced to its flop
before the design is changed.

Both scripts print their progress, end with a line that starts with PASS or
FAIL, and exit with 0 on a pass, 1 on a failure, and 2 when a file, a tool or
a verdict is missing. They keep their work in ``build/netsim``.
