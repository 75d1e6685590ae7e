# Yurimaguas-RSD

`rsd` is the read-path Reed-Solomon product-code decoder of a linear tape
controller. It corrects each 32 x 160-byte sub data set with RS(160,148) on
the rows and RS(32,24) on the columns, with erasures from failed rows, at four
bytes a cycle on a 75 MHz core clock, and hands the corrected user data to the
buffer manager with a status word and reread requests. It is built flat in
sky130hd with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros, in two
revisions: the base, and an ECO revision for the drive customer that decodes
erasure-only from three failed rows, fails mixed columns with 2e+f above 6
and counts them on APB.

![Units of the routed block](doc/images/units.png)

The picture shows the base's routed database of run r29 (commit 3c6ff35,
RTL of 341800c) with its units by colour: the three macro rows, the row path
in the north, the column solver and register file in the north-east, most
of the column lanes' cells in the west zone (run r20 measured them fenced in
the east and kept them west), the buffer's logic in the channels, and the
clock tree's root, trunk and branch nets fanning out from the clock pin at
the centre of the south edge (`make unit-image`).

## Status

Release 1.7 (`doc/release.rst`) holds the base of run r29
(`runs/r29-clock-guides.rst`, signed off for release 1.6) and the ECO
revision of run r30 (`runs/r30-eco-antenna-rounds.rst`), made again on that
base at commit 60304c2: the ECO repair's antenna rounds now keep the clock
nets on their layers, as the post-route stage's do (design review CR-21),
and the touch-up buffers a net that crosses a macro in a channel round it
(CR-23). The base's post-route stage at 60304c2 on r29's input wrote a
database byte-identical to r29's. Both revisions give SIGNOFF PASS with
`--record` and `--release`, and their hand-off views pass their checks.

| Target | Limit | Base, r29 | ECO, r30 |
|---|---|---|---|
| Input throughput, bench `workload` | 4.0 bytes/cycle | 4.000 | 4.000 |
| First byte after last input | 2,000 cycles | 455 | 455 |
| Setup slack, slow corner, sign-off extraction | 0 | +0.090 ns | +0.073 ns |
| Hold slack, fast corner | 0 | +0.051 ns | +0.051 ns |
| Slew and capacitance over the limits | 0 pins | 0 | 0 |
| Clock pin slew at typical | 150 ps | 125.42 ps | 125.45 ps |
| Port skew of `clk`, slow corner | 0.5 ns | 0.324 ns | 0.325 ns |
| Clock insertion of `clk`, slow corner (`make clock-tree` on sign-off's extraction) | 3.5 ns | 3.431 ns | 3.431 ns |
| Clock skew of `clk`, same | 0.7 ns | 0.629 ns | 0.629 ns |
| Die area | 6.31 mm2 | 6.308 mm2 | 6.308 mm2 (outline frozen) |
| Cells, final (taps, fill, decap excluded) | at most 72,000; planned about 57,500 | 67,406 | 67,590 |
| ECO cells added plus moved (sign-off's count of changed cells) | 300 | | 183 |
| Utilization after routing | 70% | 50.38% | 50.42% |
| Idle standard-cell power against full load | 15% | 5.5% (estimate) | 5.5% (estimate) |
| Scan chains, flush | 8 on clk and 1 on pclk pass | pass (1,184 to 1,185 flops a core chain) | pass (1,184 to 1,193) |
| Four-state reset simulation | no unknown control output | pass (2,195 checks) | pass (2,195 checks) |
| DRC, LVS | none | 0 markers, clean | 0 markers, clean |
| Static IR drop | 3% per rail | 0.040% (estimate: typical-only SRAM model) | 0.040% (estimate) |

The base's figures come from run r29 (its figure scripts at commit
06a7dd7) and the ECO revision's from run r30 (commit 60304c2); their
sign-off runs used signoff 1.6d at 4 jobs, and the bench figures are the
sign-off bench's, with the patching case behind the workload. Power, IR drop
and SRAM timing rest on the SRAM's typical-only model and are estimates.
CI (`bash .ci/run`) passed, 14 steps, in 1,731 s on a clean clone of
commit f1f6661 (the code of release 1.7) with an empty HOME.

The RTL keeps two patches in flight on each macro's port 0, so that six row
patches in every row fit beside the previous SDS's column patches at the
full input rate, and frees each reread entry at its own event, so that an
SDS that passes or is dropped behind an unacknowledged reread holds no entry
(design review CR-19 and CR-20). The base of each release is a run of the
flow from its RTL; only the ECO revision is made on a routed database.

Known weaknesses: both revisions keep the ID register value 0x52534401. A
pin that the post-route stage's own detailed routes leave over its antenna
ratio gets only diodes, and the router can join a diode away from the pin's
own metal island; only pins that the stage's input holds over their ratio
are resized (design review CR-16, CR-17). A clock net that the stage's
antenna rounds give diodes keeps them, and in trial r29t eleven such diodes
still took the latest `clk` sink 10 ps later, so such a net stops the stage
at its 5 ps bound (CR-21). A data net over its slew limit gets one buffer
a touch-up pass, so a net that a buffer in a channel does not bring within
the limit stops the flow (CR-23). The post-route stage fails if five
antenna rounds leave any net over its ratio, and its own checks look for no
open net (sign-off's do). The flow's
global-route repair compares port registers with the mean of the port
registers alone, not of all registers as sign-off does; the post-route
stage corrects the port skew on the extraction instead.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the base's flow stages, into `build/flow`, each restarted from the first stage whose committed inputs changed; `route` ends with the post-route repair and touch-up stages |
| `make eco-rtl` | the ECO revision's RTL and bench, patched from `eco/` onto copies under `build/eco` |
| `make eco-flow` | the ECO revision on the base's routed database: synthesis, patch, layout, repair, finish, then its own checks (every endpoint against the ECO synthesis, scan flush) |
| `make signoff` | both revisions to GDS, `signoff run` and the figure scripts on each, the base's beside the ECO's flow (`SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_JOBS` sets the jobs of each run, 4 by default) |
| `make release` | the release in one command, from a clean checkout with an empty build folder: both revisions to GDS, then on each `signoff run --record`, the figure scripts, `signoff run --release` (own `--out`) and the hand-off views; the base's beside the ECO's flow, at most two sign-off runs side by side at `-j 4`; reports every verdict and figure, then exits 1 if any step failed (`scripts/release.sh`, logs in `build/release`) |
| `make trim-test` | the bad input of the post-route stage's trim: with its target past the latest sink, the stage must stop at its insertion check |
| `make figures` | the figure scripts alone (`VARIANT=eco` for the ECO revision): utilization, cells, clock insertion and skew, idle power, scan flush, four-state reset simulation |
| `make figure-tests` | the bad inputs on which each figure script must fail |
| `make handoff` | the hand-off views of both revisions into `build/handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC, pin order, manifest), from their final databases |
| `make gate-open-check` | the own check for mutants that only hold a clock gate open: each mutant copy must open its gate in the idle run where the RTL does not |
| `make congestion-image`, `placed-image`, `routed-image`, `unit-image`, `clock-image` | the layout pictures in `doc/images` |

`build/` holds every generated file and is never committed. `make signoff`
and `make handoff` need the routed databases, which the flow builds from a
clean checkout at 8 threads.

## Documents

- `doc/plan.rst`: the plan: code, algorithms, buffer, units, budgets,
  clocking, floorplan and the ECO room.
- `doc/interface.rst`: ports, registers, resets and ordering rules of both
  revisions.
- `doc/design_review.rst`: faults found in the plan and the tests that cover
  them.
- `doc/integration.rst`: notes for chip integration.
- `doc/release.rst`: what release 1.6 contains and what is still open.
- `runs/`: the table of runs and a record of each run that decided something.
