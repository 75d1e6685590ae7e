# Post-route repair check test

source [file join [file dirname [info script]] eco_wires.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# Build a block with one net for each case
set db [ord::get_db]
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set tech [ord::get_db_tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip wire_test]
set met1 [$tech findLayer met1]
set met2 [$tech findLayer met2]
set via [$tech findVia M1M2_PR]

proc make_net {name paths} {
  set net [odb::dbNet_create $::block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    $encoder newPath [lindex $path 0] ROUTED
    foreach point [lrange $path 1 end] {
      if {$point eq "via"} {
        $encoder addTechVia $::via
      } else {
        $encoder addPoint {*}$point
      }
    }
  }
  $encoder end
  return $net
}

# Cases: name, paths, expected to be flagged
set cases [list \
  [list turn_into_extension [list [list $met1 {508990 218450} {509910 218450} {509910 218790 0}]] 1] \
  [list turn_into_point [list [list $met1 {508990 218450} {509910 218450} {509910 218790}]] 0] \
  [list straight_into_extension [list [list $met1 {508990 218450} {509910 218450} {510830 218450 0}]] 0] \
  [list separate_paths [list [list $met1 {508990 218450} {509910 218450}] [list $met1 {509910 218450} {509910 218790 0}]] 0] \
  [list turn_after_via [list [list $met1 {508990 218450} {509910 218450} via {509910 219000} {510370 219000 0}]] 1] \
]
foreach case $cases {
  make_net [lindex $case 0] [lindex $case 1]
}

# Check each net against its expectation
set flagged [lmap net [eco_diagonal_nets $block 10] {$net getName}]
set passed 0
set failed 0
foreach case $cases {
  lassign $case name paths expected
  set seen [expr {$name in $flagged}]
  if {$seen == $expected} {
    puts "eco wires test: $name: pass"
    incr passed
  } else {
    puts "eco wires test: $name: FAIL (expected [expr {$expected ? {flagged} : {clean}}])"
    incr failed
  }
}

# Check the limit report reader on a good and a bad report
proc check {name seen expected} {
  if {$seen eq $expected} {
    puts "eco wires test: $name: pass"
    incr ::passed
  } else {
    puts "eco wires test: $name: FAIL (got $seen, expected $expected)"
    incr ::failed
  }
}
set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_wires_test_[pid].rpt]
set handle [open $report w]
puts $handle "max slew\n\nPin                                    Limit    Slew   Slack"
puts $handle "u_buffer/g_macro\[4\].u_sram/u_macro/din0\[22\]    0.75    0.75   -0.00 (VIOLATED)"
puts $handle "clkbuf_tap_buffer_12_clk/A              0.75    1.51   -0.76 (VIOLATED)"
puts $handle "\nmax capacitance\n\nPin                                    Limit     Cap   Slack"
puts $handle "wire44182/X                             0.08    0.35   -0.27 (VIOLATED)"
close $handle
check good_report [eco_limit_pins $report] \
  {{slew {u_buffer/g_macro[4].u_sram/u_macro/din0[22]}} {slew clkbuf_tap_buffer_12_clk/A} {capacitance wire44182/X}}
set handle [open $report a]
puts $handle "u_buffer/long_name_split_over_lines"
puts $handle "                                        0.75    0.80   -0.05 (VIOLATED)"
close $handle
check bad_report [catch {eco_limit_pins $report}] 1
file delete $report

# Check the judgement of a repaired database
set input {setup_slow -0.028 setup_fast 4.307 hold_slow 0.117 hold_fast -0.013 data_nets 14 antennas 0}
set good {setup_slow 0.207 setup_fast 4.306 hold_slow 0.190 hold_fast 0.050 data_nets 0}
check good_result [llength [eco_faults $input $good 0 0]] 0
check router_violations [llength [eco_faults $input $good 3 0]] 1
check antenna_violations [llength [eco_faults $input $good 0 2]] 1
check unread_count [llength [eco_faults $input $good {} 0]] 1
check setup_worse [llength [eco_faults $input [dict replace $good setup_slow -2.759] 0 0]] 1
check hold_worse [llength [eco_faults $input [dict replace $good hold_fast -0.095] 0 0]] 1
check new_hold_miss [llength [eco_faults $input [dict replace $good hold_slow -0.001] 0 0]] 1
check more_data_nets [llength [eco_faults $input [dict replace $good data_nets 15] 0 0]] 1
check antennas_left_from_input [llength [eco_faults [dict replace $input antennas 3] $good 0 2]] 1
check more_antennas [llength [eco_faults [dict replace $input antennas 3] $good 0 4]] 1
check antennas_cleared [llength [eco_faults [dict replace $input antennas 3] $good 0 0]] 0
check no_input_antennas [llength [eco_faults [dict remove $input antennas] $good 0 0]] 1
check same_setup_miss [llength [eco_faults $input [dict replace $good setup_slow -0.028] 0 0]] 0
check slack_left_over [llength [eco_faults $input [dict replace $good hold_slow -0.057] 0 0 {}]] 0
check slack_left_router [llength [eco_faults $input [dict replace $good hold_slow -0.057] 3 0 {}]] 1
check zero_floor [llength [eco_faults [dict replace $input setup_slow 0 hold_fast 0] [dict replace $good hold_fast -0.001] 0 0]] 1

# Check the reading of an antenna report
set report [file join [file dirname [info script]] .. build eco_wires_test_antennas.log]
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "Net: net38203
  Pin:   u_buffer/_6736_/C (sky130_fd_sc_hd__or4_1)
    Layer: met1
      Partial area ratio:   94.44
      Required ratio:    0.00 (Gate area) 
      Partial area ratio:  469.86
      Required ratio:  400.00 (Side area) (VIOLATED)
      Cumulative area ratio:  470.14
      Required ratio:    0.00 (Cumulative side area) 
"
close $handle
set pins [eco_antenna_pins $report 1]
check antenna_pin [dict keys $pins] u_buffer/_6736_/C
check antenna_factor [format %.3f [dict get $pins u_buffer/_6736_/C]] 1.175
check antenna_count_short [catch {eco_antenna_pins $report 2}] 1
set handle [open $report a]
puts $handle "Net: net1
  Pin:   _1_/A (sky130_fd_sc_hd__nand2_1)
    Layer: met2
      Required ratio:  400.00 (Side area) (VIOLATED)
"
close $handle
check antenna_unread_ratio [catch {eco_antenna_pins $report 2}] 1
file delete $report

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
