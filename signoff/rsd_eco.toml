# rsd ECO revision sign-off configuration
include = ["signoff/rsd.limits.toml", "signoff/rsd.common.toml"]
name = "rsd-eco"
design = "$eco/design.json"

# About 60,000 cells and eight macros: allow each tool three times its time-out
patience = 3

# flow is the flow's work folder and eco the folder of make eco-rtl
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$flow/results/sky130hd/rsd/eco/1_2_yosys.v"
odb = "$flow/results/sky130hd/rsd/eco/6_final.odb"
gds = "$flow/results/sky130hd/rsd/eco/6_final.gds"

# The bench's ECO test, as a bench of its own, because design.json holds at
# most twelve runs and the base's bench already has twelve
[[extra_bench]]
top = "rsd_tb"
files = ["$eco/tb/rsd_tb.sv"]
plusargs = ["+test=mixed_limit"]

# What the ECO must leave as the base has it
# The exceptions are the four units that the ECO changes and the registers
# that synthesis left unnamed, which the ECO renames after the new netlist.
[frozen]
start = "$flow/results/sky130hd/rsd/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_column_control/*",
  "u_column_solver/*",
  "g_lane*",
  "u_regs/*",
  "*column_mixed_limit*",
  "*key_mixed_limit*",
  "*done_limit_columns*",
  "u_row_chien/_*",
  "u_reread/_*",
]
reason = "the 22 new flops join existing leaves of the column clock and of the register file's clock, so the clock tree gains them as sinks; the gates and antenna diodes of the replaced fan-in cones in the column control, column solver, lanes and register file are removed; and the unnamed registers of the row Chien search and the reread queue take the names that the ECO's synthesis gave them, so that equivalence pairs them by name (the base cells that held those names become eco_renamed_N, which placement does not count)"

# Cells added and moved together stay within the specification's 300
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
