# Yurimaguas-RSD

`rsd` is the read-path Reed-Solomon product-code decoder of a linear tape
controller. It corrects each 32 x 160-byte sub data set with RS(160,148) on
the rows and RS(32,24) on the columns, with erasures from failed rows, at four
bytes a cycle on a 75 MHz core clock, and hands the corrected user data to the
buffer manager with a status word and reread requests. It is built flat in
sky130hd with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Units of the routed block](doc/images/units.png)

The picture shows the routed database of run r11 (the flow of commit
b9200d3) with its units by colour: the three macro rows, the row path in the
north-west, the column solver and register file in the north-east, most of
the column lanes' cells in the west zone (not in the east zone that the plan
gives them; no placement region holds them there yet), the buffer's logic in
the channels, and
the clock tree's root, trunk and branch nets fanning out from the clock pin
at the centre of the south edge (`make unit-image`).

## Status

The design is **not signed off**. The newest routed database and GDS are
run r11's (the flow of commit b9200d3, `runs/r11-designed-clock-tree.rst`),
and the full sign-off run on them ended with SIGNOFF OPEN: 25 checks
pass, and slack, electrical, clocks and mutants are open. DRC, LVS,
routing, antennas, IR drop, the gate-level bench and the proof against the
RTL pass. Against r10, setup went from -0.973 ns at 3 endpoints to -0.028 ns
at one (the column gate's enable), the clock pins over 150 ps at typical from
7 to none, the capacitance misses from 5 pins to 1 and the slew
misses from 192 pins to 136 at the slow corner. New misses are hold at
the fast corner (-0.013 ns at one scan input) and the port skew of `clk`
(0.721 ns against 0.5 ns, from the designed clock tree, which does not
balance the port registers). The clock tree, now designed and built by
script, is at 3.87 ns insertion and 1.25 ns skew on the flow's extraction
(r10: 5.36 and 1.39) against 3.5 and 0.7. 25 of 30 mutants are caught against
a bar of 26: no run that the specification allows shows a survivor at the
ports, and `make gate-open-check` stands in for the three that only hold a
clock gate open. Each miss stands in `signoff/pending` with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input throughput | 4.0 bytes/cycle | 4.000 | bench `workload`, r11 sign-off run (commit 8b4025b) |
| First byte after last input | 2,000 cycles | 373 | bench `workload`, r11 sign-off run |
| RTL lines and branches covered | 90% | 100%, 100% (3 points excluded) | r11 sign-off run |
| Setup slack after routing, slow corner, func (sign-off extraction) | 0 | -0.028 ns, 1 endpoint (miss; r10: -0.973 ns at 3) | r11 sign-off run |
| Hold slack after routing, fast corner (sign-off extraction) | 0 | -0.013 ns, 1 endpoint in each mode (miss; r10: +0.104 ns) | r11 sign-off run |
| Slew, capacitance after routing (sign-off) | Liberty and SDC limits | 136 slew pins over at the slow corner (6 at typical, 0 at fast), 1 capacitance pin over at each corner (miss; r10: 192 and 5) | r11 sign-off run |
| Clock slew at the typical corner (sign-off) | 150 ps | met, none of 9,069 clock pins over (r10: 262.79 ps, 7 pins) | r11 sign-off run |
| Port skew of `clk`'s port registers, slow corner (sign-off) | 0.5 ns | 0.721 ns, 223 of 298 registers over (miss; r10: met) | r11 sign-off run |
| Clock insertion, skew (`clk`, slow corner) | 3.5 ns, 0.7 ns | 4.138 and 1.391 ns on sign-off's extraction; 3.871 and 1.246 ns on the flow's extraction (miss; r10: 5.577 and 1.457 ns on sign-off's) | r11, `make clock-tree` |
| Cells as placed (taps, fill, decap excluded) | at most 72,000; planned about 57,500 at five lanes (plan, Units) | 57,309 | r11, `scripts/cell_count.py` on `3_place.odb` |
| Utilization at the floorplan | 45% | 44.98% | r11 |
| Utilization after routing (cells and macros over the core) | 70% | 49.71% | r11 |
| Idle standard-cell power | 15% of full load | 5.0% (estimate) | r11 |
| Scan chains | 8 on clk, 1 on pclk, flushed | 8 x 1,126-1,127, 1 x 60, flush passes | r11 |
| Four-state reset simulation, final netlist | no unknown control output | pass (2,195 checks) | r11 |
| Global route | no overflow | 0 | r11 |
| Detailed route | no violation | 0 (router), 0 antenna | r11 |
| DRC, LVS (sign-off) | none | 0 DRC markers (236 rules), LVS clean (480,322 instances) | r11 sign-off run |
| Static IR drop | 3% per rail | 0.039% on VDD, 0.038% on VSS (power from the typical-only SRAM model: estimate) | r11 sign-off run |
| Mutants caught | 26 of 30 | 25 of 30 (miss, see `signoff/pending`); control draw 19 of 20 | r11 sign-off run |

The RTL was frozen at commit b5267b0 and changed once since, in commit
fe239de, for two setup misses of r10's sign-off report (the buffer gate's
enable and the fill's claim on port 0). The die outline in the plan is fixed
and is a goal of the specification's limits.

The post-route repair stage (`make eco-route`) cut r10's misses on its own
extraction (setup -0.973 to -0.275 ns, slew pins 192 to 29, capacitance 5 to
0), but on r11's database its routed result read -2.759 ns because a wire
buffer that it inserted drives a 1,400 um net; it is not part of `make
finish` until that is fixed.

Known weaknesses, found by probes and not yet covered by a failing test: the
decoder frees a dropped SDS's reread entry in order from the head of its
queue, not when the SDS is dropped as `doc/interface.rst` says, so a dropped
SDS behind unacknowledged rereads holds its entry, and a full SDS after it
waits at the input until those rereads are acknowledged.

Each run names its commit and runs at 8 threads. Power and SRAM timing
figures rest on the typical-only SRAM model and are estimates.

![Global-route congestion of run r09](doc/images/congestion.png)

## Tools

The project needs the installed tools of the `chip` machine: the `signoff`
command, which is the project's sign-off (only SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, Python 3 with pytest, the z3 solver (the ECO patch proves its
matches with it), KLayout, and the sky130A PDK with its SRAM macros in
`$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: model tests, case check, bench, coverage and mutants through `signoff`, the ECO revision's bench, and beside them the flow through detailed placement, then the early sign-off and the floorplan check |
| `make model-test` | tests of the Python reference model |
| `make cases` | regenerates the bench's case files from the model |
| `make bench` | `signoff run signoff/rsd.toml --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the base's flow stages, into `build/flow`, each restarted from the first stage whose committed inputs changed; `route` ends with the post-route repair stage |
| `make eco-rtl` | the ECO revision's RTL and bench, patched from `eco/` onto copies under `build/eco` |
| `make eco-flow` | the ECO revision on the base's routed database: synthesis, patch, layout, repair, finish, then its own checks (every endpoint against the ECO synthesis, scan flush) |
| `make signoff` | both revisions to GDS, `signoff run` on each, then the figure scripts on each (`SIGNOFF_ARGS=--record` records the figures) |
| `make figures` | the figure scripts alone (`VARIANT=eco` for the ECO revision): utilization, cells, clock insertion and skew, idle power, scan flush, four-state reset simulation |
| `make figure-tests` | the bad inputs on which each figure script must fail |
| `make handoff` | the hand-off views of both revisions into `build/handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC, pin order, manifest), from their final databases |
| `make gate-open-check` | the own check for mutants that only hold a clock gate open: each mutant copy must open its gate in the idle run where the RTL does not |
| `make congestion-image`, `placed-image`, `routed-image`, `unit-image`, `clock-image` | the layout pictures in `doc/images` |

`build/` holds every generated file and is never committed. `make signoff`
and `make handoff` need the routed databases, which the flow builds from a
clean checkout at 8 threads.

## Documents

- `doc/plan.rst`: the specification, with the algorithms, buffer, budgets,
  clocking, floorplan and the ECO room.
- `doc/interface.rst`: ports, registers, resets and ordering rules of both
  revisions.
- `doc/design_review.rst`: faults found in the plan and the tests that cover
  them.
- `doc/integration.rst`: notes for chip integration.
- `doc/release.rst`: what release 1.0 contains and what is still open.
- `runs/`: the table of runs and a record of each run that decided something.
