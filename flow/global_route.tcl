# Before global routing
source $::env(RSD_FLOW_DIR)/padding.tcl

# Reserve less of the upper layers than the stock 20%, more of met1 for pin
# access under the cell rows
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
