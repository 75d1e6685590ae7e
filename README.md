# Yurimaguas-RSD

`rsd` is the read-path Reed-Solomon product-code decoder of a linear tape
controller. It corrects each 32 x 160-byte sub data set with RS(160,148) on
the rows and RS(32,24) on the columns, with erasures from failed rows, at four
bytes a cycle on a 75 MHz core clock, and hands the corrected user data to the
buffer manager with a status word and reread requests. It is built flat in
sky130hd with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Placed layout](doc/images/placed.png)

The picture shows the placed database of run r05 (commit 7f8919e): the three
macro rows, the row path in the west zone and the column path in the east.
The congestion picture further down is run r07's global route (the flow of
commit 00ff2d5), with the horizontal layers on the left and the vertical ones
on the right.

## Status

The design is **not signed off**. The RTL, the testbench, scan stitching and
the clock tree exist, and the flow reaches global routing, which does not yet
route. In run r06 the floorplan's channels and gaps were too small for the
buffer's wiring and 78,662 gcells overflowed, most of them over the macros.
The channels and gaps are now set from that picture, and run r07 with them
overflows in 11,378 gcells, now only where wires cross the middle macro row
(picture below). No routed database, GDS or full sign-off run exists yet, and
the RTL is not frozen, since the rest of the overflow points at the buffer's
patch engines, which need an instance of their own or a narrower patch bus.
The clock tree misses its insertion and skew targets, and the block is 56%
above its planned size. The mutant check catches 25 of 30 mutants against a
bar of 26, because the five survivors change nothing at the ports. Every miss
that the sign-off command reports is listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input throughput | 4.0 bytes/cycle | 4.000 | bench `workload`, commit 2b6d82f |
| First byte after last input | 2,000 cycles | 373 | bench `workload`, commit 2b6d82f |
| RTL lines and branches covered | 90% | 100%, 100% (3 points excluded) | sign-off coverage, commit 2b6d82f |
| Setup slack at placement, slow corner, func | >= -0.67 ns (trial) | -0.07 ns | r07 |
| Setup slack after the clock tree, slow corner, func | 0 | +0.04 ns (placement parasitics) | r07 |
| Cells as placed (taps, fill, decap excluded) | about 36,000 | 56,154 (miss) | r07 |
| Utilization at the floorplan | 45% | 44.96% | r06, r07 |
| Clock insertion, skew (`clk`, slow corner) | 3.5 ns, 0.7 ns | 5.56 ns, 1.22 ns (miss) | r07 |
| Idle standard-cell power | 15% of full load | 5.6% (estimate) | r06 |
| Scan chains | 8 on clk, 1 on pclk, flushed | 8 x 1,120-1,121, 1 x 60, flush passes | r06 |
| Global route | no overflow | 11,378 gcells (miss) | r07 |
| Static IR drop | 3% per rail | not measured yet | |

Run r06 is commit bb55174. Run r07 is commit 0dde826 with the channels,
gaps and layer adjustments that commit 00ff2d5 makes the flow's own, and the
flow of 00ff2d5 repeats its figures exactly through the clock tree. Power
figures rest on the typical-only SRAM model and on RTL activity, and are
estimates.

![Global-route congestion of run r07](doc/images/congestion_r07.png)

## Tools

The project needs the installed tools of the `chip` machine: the `signoff`
command, which is the project's sign-off (only SIGNOFF PASS counts as signed
off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
Python 3 with pytest, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: model tests, case check, bench, coverage and mutants through `signoff`, the flow through detailed placement, the early sign-off and the floorplan check (about an hour, most of it global placement) |
| `make model-test` | tests of the Python reference model |
| `make cases` | regenerates the bench's case files from the model |
| `make bench` | `signoff run signoff/rsd.toml --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow's stages, into `build/flow`, each restarted from the first stage whose committed inputs changed |
| `make signoff` | the flow to GDS, the full `signoff run`, then the figure scripts |
| `make figures` | the figure scripts alone: utilization, placed cells, clock insertion and skew, idle power, scan flush, four-state reset simulation |
| `make figure-tests` | the bad inputs on which each figure script must fail |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC), which need the routed database |
| `make congestion-image` | a short global route of the clock-tree database and the congestion picture of every channel |
| `make placed-image` | the placed layout picture, from the placed database |

`build/` holds every generated file and is never committed. `make signoff`,
`make figures` and `make handoff` need the routed database, which the flow
does not reach yet.

## Documents

- `doc/plan.rst`: the specification, with the algorithms, buffer, budgets,
  clocking and floorplan.
- `doc/interface.rst`: ports, registers, resets and ordering rules.
- `doc/design_review.rst`: faults found in the plan and the tests that cover
  them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
