# Before global routing
source $::env(RSD_FLOW_DIR)/padding.tcl

# Reserve the stock 20% of met1 and met2 and 5% of met3 and met4. In run r06
# a larger reserve on met1 and met2 (45% and 35%) raised the overflow from
# 50,244 to 78,662 gcells.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Margins for the flow's repair at global route, its last before detailed
# routing. In run r09, on extracted parasitics at the slow corner, sign-off
# found 1,886 pins over the 0.75 ns slew limit and 30 over their capacitance
# limit, and the buffer gate's enable, which had met setup by 0.03 ns at
# global route, missed it by 0.668 ns.
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 0.3
