# Repair after the flow's own repair at global route, on global-route
# parasitics, before antenna repair and detailed routing. Each step answers a
# miss of run r09's sign-off, where the flow's last repair was the one at
# global route.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc rsd_repair_state {label} {
  puts "rsd repair: $label: setup WNS [format %.3f [sta::worst_slack -max]]\
    TNS [format %.3f [sta::total_negative_slack -max]],\
    hold WNS [format %.3f [sta::worst_slack -min]],\
    slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
    cells [llength [[ord::get_db_block] getInsts]]"
}

estimate_parasitics -global_routing
rsd_repair_state "after the flow's repair"
# The database before this repair, so that this step can be rerun alone
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_flow_repair.odb
global_route -start_incremental

# Drive far register clock pins from a buffer of their own. In run r09, 26
# clock pins were over the 150 ps limit at the typical corner, registers that
# the tree hung on upper-level nets at the end of long wires. On this run's
# first global route the leaves ran at 0.05 to 0.25 ns at the slow corner,
# and 26 pins lay apart from them, at 0.25 to 0.55 ns.
set rsd_clock_slew_limit 0.25
set slow_sinks [dict create]
set bins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin direction] != "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  dict incr bins [expr {min(int($slew / 0.05), 10)}]
  if {$slew > $rsd_clock_slew_limit} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts "rsd repair: clock pins with slow-corner slew from [format %.2f [expr {$bin * 0.05}]] ns: [dict get $bins $bin]"
}
set index 0
dict for {net pins} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net -load_pins $pins \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] \
    -buffer_name clock_slew_buffer_$index -net_name clock_slew_net_$index
  puts "rsd repair: buffered $count clock pins of $net"
  incr index
}

# Delay the clock of stream port registers that the tree reaches early,
# since port skew is held to 0.5 ns around their mean. In run r09
# u_drain/out_valid was clocked 0.62 ns early. Every startpoint of an output
# is taken, since in run r11 eight per output missed 16 of sign-off's 298 port
# registers, among them u_drain/skid_count[2] at 0.72 ns early.
set port_clocks [dict create]
set inputs [get_ports {in_data* in_valid in_first in_sds* out_ready rr_ack}]
set outputs [get_ports {in_ready out_data* out_valid out_first out_last sts_* rr_req rr_sds*}]
set pins {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  lappend pins [get_property $path startpoint]
}
foreach pin $pins {
  foreach cell [get_cells -quiet -of_objects $pin] {
    foreach cell_pin [get_pins -of_objects $cell] {
      if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
        dict set port_clocks [get_full_name $cell_pin] $cell_pin
      }
    }
  }
}
if {[dict size $port_clocks] == 0} {
  error "rsd repair: no stream port register found"
}
set total 0.0
dict for {name pin} $port_clocks {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [dict size $port_clocks]}]
puts "rsd repair: [dict size $port_clocks] stream port registers, clock arrival mean [format %.3f $mean] ns"
set arrivals {}
dict for {name pin} $port_clocks {
  lappend arrivals [list $name [get_property $pin arrival_max_rise]]
}
set arrivals [lsort -real -index 1 $arrivals]
foreach entry [concat [lrange $arrivals 0 2] [lrange $arrivals end-2 end]] {
  puts "rsd repair: port register [lindex $entry 0] clocked at [format %.3f [lindex $entry 1]] ns"
}
# Add a clkbuf_2 in front of each register still 0.3 ns early, in up to
# three rounds, since one buffer delays a single clock pin by about 0.25 ns at
# the slow corner.
set index 0
for {set round 1} {$round <= 3} {incr round} {
  set delayed 0
  dict for {name pin} $port_clocks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $mean - 0.3} {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] \
        -buffer_name port_skew_buffer_$index -net_name port_skew_net_$index
      puts "rsd repair: round $round: delayed the clock of $name, at [format %.3f $arrival] ns"
      incr index
      incr delayed
    } elseif {$round == 1 && $arrival > $mean + 0.35} {
      puts "rsd repair: $name is clocked late, at [format %.3f $arrival] ns"
    }
  }
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -global_routing
}

# Buffer test_mode's net and repair it with the rest. The flow's SDC holds
# test_mode at 0 by case analysis, so the flow neither buffered its port nor
# repaired its net: in run r09 one buf_4 drove its eight loads across the
# die, with 4.92 ns of slew at the slow corner.
unset_case_analysis [get_ports test_mode]
set box [[$block findBTerm test_mode] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net test_mode \
  -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
rsd_repair_state "after the clock, port and test_mode buffers"

# Split slow OR gates on near paths, which timing repair does not
# restructure. In run r09 an or4 and an or3 took 1.33 and 1.04 ns of the
# buffer gate's enable path at sign-off's slow corner.
source $::env(RSD_FLOW_DIR)/split_or_gates.tcl
set split [split_or_gates [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.6] 0.5]
puts "rsd repair: split $split OR gates"
repair_timing_helper
rsd_repair_state "after timing repair"

# Legalize, join the new cells' supply pins and route the changed nets
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_rsd_repair.rpt
estimate_parasitics -global_routing
rsd_repair_state "after this repair"
