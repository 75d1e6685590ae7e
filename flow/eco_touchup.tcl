# Post-route touch-up: setup and hold repair on the routed database's own
# extraction
#
# The post-route stage (flow/eco_route.tcl) repairs data nets on the
# extraction of its input, but the clock nets that it splits carry only
# global-route estimates until the stage's last extraction. On run r15 it
# read +0.052 ns hold at the fast corner on those estimates, and -0.042 ns
# (-0.057 ns at the slow corner) once extracted: write data into
# u_buffer/g_macro[6], whose macro clock came to sit 0.6 ns later behind a
# new clock buffer. This stage extracts the stage's output, repairs what is
# still short with every unchanged net on its extracted values, and routes
# the changes. Where nothing is short it writes its input unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RSD_FLOW_DIR)/eco_wires.tcl
source $::env(RSD_FLOW_DIR)/eco_procs.tcl
set stage_start [clock seconds]

# Read the libraries and the routed database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RSD_ECO_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(RSD_FLOW_DIR)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Read the extraction and the functional mode's constraints, with scan_en
# held low as sign-off does
set stem [eco_extract $::env(RSD_ECO_INPUT) touchup_before]
eco_read_parasitics $stem
unset -nocomplain ::env(RSD_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(RSD_ECO_SDC)
set_propagated_clock [all_clocks]
set input_state [eco_state "touch-up input"]
dict set input_state antennas [check_antennas]
file copy -force $::env(REPORTS_DIR)/5_4_eco_limits.rpt $::env(REPORTS_DIR)/5_5_eco_touchup_limits_before.rpt
set short {}
foreach key {setup_slow setup_fast hold_slow hold_fast} {
  if {[dict get $input_state $key] < 0} {
    lappend short $key
  }
}
if {[llength $short] == 0 && [dict get $input_state data_nets] == 0} {
  file copy -force $::env(RSD_ECO_INPUT) $::env(RSD_ECO_OUTPUT)
  eco_step "nothing short, wrote the input as $::env(RSD_ECO_OUTPUT)"
  # The stage runs as a script of its own, where return stops with an error
  # (run r24's ECO flow, the first whose repair left nothing short)
  exit 0
}
puts "eco touch-up: short: $short, data nets over a limit: [dict get $input_state data_nets]"

# Record the placement and connections before repair
remove_fillers
set before [eco_cell_states $block]
set pins_before [eco_net_states $block]
check_placement

# Estimate new nets from the incremental global route, and keep every other
# net on its extracted values (see flow/eco_route.tcl)
# On the ECO's database some nets' global routes reach only part of their
# pins, and repair_design stopped on one (RSZ-0074, run r15), so the ECO's
# rule asks for placement estimates (RSD_TOUCHUP_ESTIMATE=placement).
global_route -start_incremental
if {[info exists ::env(RSD_TOUCHUP_ESTIMATE)] && $::env(RSD_TOUCHUP_ESTIMATE) eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
eco_read_parasitics $stem
eco_step "estimates from the global route"

# Repair slew and capacitance, then setup and hold
# Slew and capacitance are repaired to the limits themselves: each net over
# one carries its extracted values, and a buffer splits it into two nets far
# under it, whereas the post-route stage's 10% margin, on the ECO layout,
# would take in nets that are not over (run r15's ECO repair left 115 data
# nets over 80% of the slew limit). Setup and hold keep the post-route
# stage's margins, since only the nets that repair changes carry estimates.
set ::env(SLEW_MARGIN) 0
set ::env(CAP_MARGIN) 0
if {[dict get $input_state data_nets] > 0} {
  repair_design_helper
  set state [eco_state "after design repair"]
  if {[dict get $state data_nets] > 0} {
    set buffers [eco_buffer_limit_nets $block $::env(REPORTS_DIR)/5_4_eco_limits.rpt eco_touchup_]
    eco_state "after buffering $buffers data nets"
  }
}
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(HOLD_SLACK_MARGIN) 0.05
if {[dict get $input_state setup_slow] < 0 || [dict get $input_state setup_fast] < 0} {
  repair_timing_helper -setup
  eco_state "after setup repair"
}
repair_timing_helper -hold
eco_state "after hold repair"
eco_step "repaired"

# Legalize, route the changed nets, repair antennas and fill
eco_legalize $block $before
eco_unroute $block $before $pins_before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_touchup_congestion.rpt
eco_step "routed the changed nets globally"
lassign [eco_route_antennas touchup_] violations round
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_touchup_antennas.log]
eco_fill_write $::env(RSD_ECO_OUTPUT)

# Report on a fresh extraction
eco_read_parasitics [eco_extract $::env(RSD_ECO_OUTPUT) touchup_after]
set output_state [eco_state "after touch-up"]
file copy -force $::env(REPORTS_DIR)/5_4_eco_limits.rpt $::env(REPORTS_DIR)/5_5_eco_touchup_limits_after.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/5_5_eco_touchup_setup_after.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/5_5_eco_touchup_hold_after.rpt

# Judge the result
# Every slack must end at zero or above and no data net may stay over a
# limit, whatever the input's, and routing and antennas must be no worse
# than the input's. A fault renames the database so that no later stage
# takes it. A first pass (RSD_TOUCHUP_FIRST_PASS=1, the ECO flow's) may
# leave data nets over a limit, no more than its input had, for a second
# pass in a session of its own: in run r29's ECO flow the touch-up buffered
# the input's six nets over a limit, and its reroute of them left another
# net, with an antenna diode, at 0.76 ns of slew against 0.75 ns. A second
# repair in the same session would come after a detailed route, which the
# stage avoids (design review CR-17).
set floor [dict replace $input_state setup_slow 0 setup_fast 0 hold_slow 0 hold_fast 0 data_nets 0]
if {[info exists ::env(RSD_TOUCHUP_FIRST_PASS)] && $::env(RSD_TOUCHUP_FIRST_PASS) == 1} {
  dict set floor data_nets [dict get $input_state data_nets]
}
set faults [eco_faults $floor $output_state $violations $antennas]
if {[llength $faults] > 0} {
  file rename -force $::env(RSD_ECO_OUTPUT) [file rootname $::env(RSD_ECO_OUTPUT)]_failed.odb
  error "eco touch-up: [join $faults {, }]"
}
puts "eco touch-up: detailed route left $violations violations after $round antenna rounds"
eco_step "done"
