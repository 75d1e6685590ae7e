# rsd ECO revision sign-off configuration
include = ["signoff/rsd.limits.toml", "signoff/rsd.common.toml"]
name = "rsd-eco"
design = "$eco/design.json"

# About 60,000 cells and eight macros: allow each tool three times its time-out
patience = 3

# flow is the flow's work folder, eco the folder of make eco-rtl and
# base_odb the routed database that the ECO was patched onto
[vars]
flow = "build/flow"
eco = "build/eco"
base_odb = "build/flow/results/sky130hd/rsd/base/6_final.odb"

# The synthesized netlist is the base's own with the ECO's patch (make
# eco-netlist), so that logic the ECO leaves alone is mapped alike in both
[files]
synth = "$flow/results/sky130hd/rsd/eco/eco_synth.v"
odb = "$flow/results/sky130hd/rsd/eco/6_final.odb"
gds = "$flow/results/sky130hd/rsd/eco/6_final.gds"

# The bench's ECO test, as a bench of its own, because design.json holds at
# most twelve runs and the base's bench already has twelve
[[extra_bench]]
top = "rsd_tb"
files = ["$eco/tb/rsd_tb.sv"]
plusargs = ["+test=mixed_limit"]

# What the ECO must leave as the base has it
# The exceptions are the four units that the ECO changes.
[frozen]
start = "$base_odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_column_control/*",
  "u_column_solver/*",
  "g_lane*",
  "u_regs/*",
  "*column_mixed_limit*",
  "*key_mixed_limit*",
  "*done_limit_columns*",
]
reason = "the 22 new flops join existing leaves of the column clock and of the register file's clock, so the clock tree gains them as sinks; the gates and antenna diodes of the replaced fan-in cones in the column control, column solver, lanes and register file are removed"

# Cells added and moved together stay within the specification's 300
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
