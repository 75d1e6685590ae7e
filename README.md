# Yurimaguas-RSD

`rsd` is the read-path Reed-Solomon product-code decoder of a linear tape
controller. It corrects each 32 x 160-byte sub data set with RS(160,148) on
the rows and RS(32,24) on the columns, with erasures from failed rows, at four
bytes a cycle on a 75 MHz core clock, and hands the corrected user data to the
buffer manager with a status word and reread requests. It is built flat in
sky130hd with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed layout](doc/images/routed.png)

The picture shows the routed database of run r10 (the flow of commit
e01d893): the three macro rows, the row path in the west zone, the column
path east of macro 7 and in the east zone, and the signal wiring. The
congestion picture further down is r09's short global route, with the
horizontal layers on the left and the vertical ones on the right.

## Status

The design is **not signed off**. The newest routed database and GDS are
run r10's (commit e01d893), and the full sign-off run on them
(`runs/r10-repair-at-global-route.rst`) ended with SIGNOFF OPEN: 25 checks pass, DRC, LVS, routing,
antennas, IR drop and the proof against the RTL among them, and slack,
electrical, clocks and mutants are open. Against
r09's run (`runs/r09-signoff.rst`), the repair that r10 added at global
route took the pins over the slew limit at the slow corner from 1,886 to
192, those over capacitance from 30 to 5 and the clock pins over the clock
slew target from 26 to 7, and met the port skew; setup got worse, -0.973 ns
at 3 endpoints against -0.668 ns at 2. 25 of 30 mutants are caught against
a bar of 26. Each miss stands in `signoff/pending` with its figure.

The RTL is frozen as of commit b5267b0, the last one that changed `rtl/`;
the die outline in the plan is fixed with it. A later RTL change needs a
reason from a report, a review or a failing test.

The flow routes: run r09 is the first global route without overflow, after
r08 kept the gaps between the macros free of logic and r09 widened the macro
halos to 20 um and lowered the placement density to 0.40. Detailed routing
ends with no violation and no antenna violation, and the GDS is written.
Since r10 the flow's last repair, at global route, works with margins and is
followed by the project's own step (`flow/grt_repair.tcl`); there is no
repair after detailed routing. The clock
tree misses its insertion and skew targets, and the block is 60% above its
planned size (within the specification's ceiling). The mutant check catches
25 of 30 mutants against a bar of 26, because the five survivors change
nothing at the ports. Every miss that the sign-off command reports is listed
in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input throughput | 4.0 bytes/cycle | 4.000 | bench `workload`, commit 2b6d82f |
| First byte after last input | 2,000 cycles | 373 | bench `workload`, commit 2b6d82f |
| RTL lines and branches covered | 90% | 100%, 100% (3 points excluded) | sign-off coverage, commit 2b6d82f |
| Setup slack after the clock tree, slow corner, func | 0 | -0.03 ns (placement parasitics) | r09, r10 |
| Setup slack after global routing, slow corner, func | 0 | -0.106 ns (global-route parasitics; r09: +0.03 ns) | r10 |
| Setup slack after routing, slow corner, func (sign-off extraction) | 0 | -0.973 ns, 3 endpoints (miss; r09: -0.668 ns) | r10 sign-off run (commit e01d893) |
| Slew, capacitance after routing (sign-off) | Liberty and SDC limits | 192 and 5 pins over at the slow corner (miss; r09: 1,886 and 30) | r10 sign-off run |
| Clock slew at the typical corner (sign-off) | 150 ps | 262.79 ps, 7 of 9,027 clock pins over (miss; r09: 563 ps, 26 pins) | r10 sign-off run |
| Port skew of `clk`'s port registers (sign-off) | 0.5 ns | met (r09: 0.62 ns) | r10 sign-off run |
| Cells as placed (taps, fill, decap excluded) | about 36,000 | 57,524 (miss) | r09, r10 |
| Utilization at the floorplan | 45% | 44.96% | r06 to r09 |
| Utilization after routing (cells and macros over the core) | 70% | 50.13% | r10 |
| Clock insertion, skew (`clk`, slow corner) | 3.5 ns, 0.7 ns | 5.36 ns, 1.39 ns (routed, the flow's extraction) (miss) | r10 |
| Idle standard-cell power | 15% of full load | 4.9% (estimate) | r10 |
| Scan chains | 8 on clk, 1 on pclk, flushed | 8 x 1,120-1,121, 1 x 60, flush passes | r10 |
| Four-state reset simulation, final netlist | no unknown control output | pass | r10 |
| Global route | no overflow | 0 | r10 |
| Detailed route | no violation | 0 (router), 0 antenna | r10 |
| Static IR drop | 3% per rail | 0.04% on VDD and on VSS (fed at every block pin; power from the typical-only SRAM model: estimate) | r10 sign-off run |

Run r09 is commit 103b47e and run r10 commit e01d893, each with the flow's
settings of its commit at 8 threads. Power figures rest on the typical-only SRAM model and are
estimates.

![Global-route congestion of run r09](doc/images/congestion.png)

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
| `make routed-image` | the routed layout picture, from the final database |

`build/` holds every generated file and is never committed. `make signoff`,
`make figures` and `make handoff` need the routed database, which `make
finish` builds from a clean checkout at 8 threads (about four hours in r09,
2 h 40 min in r10).

## Documents

- `doc/plan.rst`: the specification, with the algorithms, buffer, budgets,
  clocking and floorplan.
- `doc/interface.rst`: ports, registers, resets and ordering rules.
- `doc/design_review.rst`: faults found in the plan and the tests that cover
  them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
