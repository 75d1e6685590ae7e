# Quick global route for the congestion picture

# Route the clock-tree database with the flow's layer settings and a short
# congestion search, and keep the result however much it overflows, so that
# the congestion can be seen without the flow's repair loops
read_db $::env(RSD_PROBE_INPUT)
source $::env(RSD_FLOW_DIR)/global_route.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -congestion_iterations $::env(RSD_PROBE_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(RSD_PROBE_REPORT) -verbose
write_db $::env(RSD_PROBE_OUTPUT)
