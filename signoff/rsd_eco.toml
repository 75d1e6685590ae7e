# rsd ECO revision sign-off configuration
include = ["signoff/rsd.limits.toml", "signoff/rsd.common.toml", "signoff/rsd_eco_frozen.toml"]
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

# What the ECO must leave as the base has it is in rsd_eco_frozen.toml,
# which make eco-patch writes with the patch and compares with this copy

# Cells added and moved together stay within the specification's 300
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
