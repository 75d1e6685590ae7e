# rsd sign-off configuration
include = ["signoff/rsd.limits.toml", "signoff/rsd.common.toml"]
name = "rsd-$variant"
design = "design.json"

# About 60,000 cells and eight macros: allow each tool three times its time-out
patience = 3

[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/rsd/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/rsd/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/rsd/$variant/6_final.gds"
