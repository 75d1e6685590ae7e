# Before global routing
source $::env(RSD_FLOW_DIR)/padding.tcl

# Reserve the stock 20% of met1 and met2 and 5% of met3 and met4. In run r06
# a larger reserve on met1 and met2 (45% and 35%) raised the overflow from
# 50,244 to 78,662 gcells.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
