# ECO repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RSD_FLOW_DIR)/eco_wires.tcl

# The post-route stage's procedures, in a namespace of their own, since this
# script defines its own procedures under some of the same names. Only the
# clock guide procedures are called (see the antenna rounds below).
namespace eval ::rsd_stage {
  source $::env(RSD_FLOW_DIR)/eco_procs.tcl
}
set stage_start [clock seconds]

# Print the minutes since the start
proc eco_step {label} {
  puts "eco repair: [format %6.1f [expr {([clock seconds] - $::stage_start) / 60.0}]] min: $label"
}

# Record the master, place and orientation of every cell but fill
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set fill 0
    foreach pattern $::env(FILL_CELLS) {
      if {[string match $pattern $master]} {
        set fill 1
      }
    }
    if {$fill} {
      continue
    }
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Count cells added and moved against the base
proc eco_changes {} {
  set added 0
  set moved 0
  dict for {name state} [eco_cells [ord::get_db_block]] {
    if {![dict exists $::base_cells $name]} {
      incr added
    } elseif {[lrange [dict get $::base_cells $name] 1 end] ne [lrange $state 1 end]} {
      incr moved
    }
  }
  return [list $added $moved]
}

# Read the base's cells from a database of their own
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(RSD_ECO_BASE)
set base_cells [eco_cells [[$base_db getChip] getBlock]]
odb::dbDatabase_destroy $base_db

# Read the libraries and the ECO's routed database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RSD_ECO_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(RSD_FLOW_DIR)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set limit $::env(RSD_ECO_LIMIT)
lassign [eco_changes] added moved
eco_step "[dict size $base_cells] cells in the base, $added added and $moved moved by the patch, limit $limit"
if {$added + $moved > $limit} {
  error "eco repair: the patch alone changes [expr {$added + $moved}] cells, over $limit"
}

# Extract a database in a session of its own
# Extraction rewrites the wires of the database it runs on, and the detailed
# router then stops on them (DRT-1010), so the database that is routed again
# is never extracted here.
proc eco_extract {odb label} {
  set stem $::env(OBJECTS_DIR)/eco_repair_$label
  exec env RSD_ECO_EXTRACT_ODB=$odb RSD_ECO_EXTRACT_STEM=$stem $::env(OPENROAD_EXE) -no_init \
    -threads $::env(NUM_CORES) -exit $::env(RSD_FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
  eco_step "extracted the $label database"
  return $stem
}

# Read the parasitics of each corner
proc eco_read_parasitics {stem} {
  foreach corner {slow fast} {
    if {![file exists ${stem}_$corner.spef]} {
      error "eco repair: no parasitics in ${stem}_$corner.spef"
    }
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Count the data nets over a slew or capacitance limit
# Clock nets belong to the tree and are only reported.
proc eco_limit_nets {report} {
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
  set nets [dict create data {} clock {}]
  foreach item [eco_limit_pins $report] {
    set name [lindex $item 1]
    set split [string last / $name]
    if {$split < 0} {
      set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    } else {
      set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 $split-1]]]
      set pin {}
      foreach candidate [get_pins -quiet -of_objects $cell] {
        if {[get_property $candidate lib_pin_name] eq [string range $name $split+1 end]} {
          set pin $candidate
        }
      }
    }
    set net {}
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
      error "eco repair: no net found for $name in $report"
    }
    set kind [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" ? "clock" : "data"}]
    if {[get_full_name $net] ni [dict get $nets $kind]} {
      dict lappend nets $kind [get_full_name $net]
    }
  }
  return $nets
}

# Report slack at each corner, the nets over their limits and the cell count
proc eco_state {label} {
  set nets [eco_limit_nets $::env(REPORTS_DIR)/eco_repair_limits.rpt]
  set state [dict create]
  foreach corner {slow fast} {
    dict set state setup_$corner [sta::worst_slack -max -scene $corner]
    dict set state hold_$corner [sta::worst_slack -min -scene $corner]
  }
  dict set state data_nets [llength [dict get $nets data]]
  lassign [eco_changes] added moved
  dict set state changed [expr {$added + $moved}]
  puts "eco repair: $label: setup WNS [format %.3f [dict get $state setup_slow]] ns slow,\
    [format %.3f [dict get $state setup_fast]] ns fast, hold WNS [format %.3f [dict get $state hold_slow]] ns slow,\
    [format %.3f [dict get $state hold_fast]] ns fast, TNS [format %.3f [sta::total_negative_slack -max]] ns,\
    nets over a limit: [dict get $state data_nets] data, [llength [dict get $nets clock]] clock,\
    cells added $added, moved $moved"
  foreach name [lrange [dict get $nets data] 0 9] {
    puts "eco repair: $label: data net over its limit: $name"
  }
  return $state
}

# Read the constraints of the functional mode
# Hold scan_en low as sign-off does. The port budgets refer to the clock
# arrival on the routed tree, so the parasitics come first.
eco_read_parasitics [eco_extract $::env(RSD_ECO_INPUT) before]
unset -nocomplain ::env(RSD_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(RSD_ECO_SDC)
set_propagated_clock [all_clocks]
set input_state [eco_state "before repair"]
dict set input_state antennas [check_antennas]
file copy -force $::env(REPORTS_DIR)/eco_repair_limits.rpt $::env(REPORTS_DIR)/eco_repair_limits_before.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_repair_setup_before.rpt

# Record the placement and connections before repair
remove_fillers
set before [eco_cells $block]
proc eco_net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

# Estimate changed nets from the incremental global route
# Every net that repair leaves alone carries its extracted values, because
# the extraction is read again over the estimate.
global_route -start_incremental
estimate_parasitics -global_routing
eco_read_parasitics $::env(OBJECTS_DIR)/eco_repair_before
eco_step "estimates from the global route"

# Hold every net without a new cell
# Repair then works only on the ECO's own nets, so that the cells it adds
# serve the ECO and stay within the limit. The base's nets near or over
# their limits are the base's.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $base_cells [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {!$new} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
eco_step "held [llength $held] nets without a new cell"

# Settle the parasitics of the resizer with every net held
# insert_buffer stops with EST-0104 once the SPEF is read over the
# estimates, and a repair_design that can change nothing settles that.
set free {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend free $net
  }
}
repair_design
foreach net $free {
  $net setDoNotTouch 0
}

# Return the cells left under the limit, less a reserve for antenna diodes
set diode_reserve 15
proc eco_room {} {
  lassign [eco_changes] added moved
  return [expr {$::limit - $::diode_reserve - $added - $moved}]
}

# Repair slew to 80% of the SDC's limit
# The estimates read low on some ECO nets. In trials on run r13's base, two
# nets repaired to the limit read 0.762 and 0.822 ns once routed and
# extracted, and two repaired to 90% of it read 0.761 and 0.769 ns.
set handle [open $::env(RSD_ECO_SDC)]
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $handle] -> slew_limit]} {
  error "eco repair: no slew limit in $::env(RSD_ECO_SDC)"
}
close $handle
set_max_transition [expr {0.8 * $slew_limit}] [current_design]
eco_state "at 80% of the slew limit"

# Give each new driver of a net over its limit its strongest size
# repair_design buffered long nets every few hundred microns (run r11's
# ECO: 130 buffers on 45 nets), more than the ECO may add, so the drivers
# are sized up first and each net still over gets one buffer. Base cells
# keep their size, because a larger cell would move them.
set units [$block getDbUnitsPerMicron]
set upsized 0
foreach name [dict get [eco_limit_nets $::env(REPORTS_DIR)/eco_repair_limits.rpt] data] {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[[sta::sta_to_db_net $net] isDoNotTouch] || [llength $driver] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {[dict exists $base_cells [$inst getName]] || [$inst isDoNotTouch] || ![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    continue
  }
  foreach drive {16 12 8 6 4} {
    set stronger [[ord::get_db] findMaster $stem$drive]
    if {$drive > $size && $stronger ne "NULL" && [$stronger getName] ni $::env(DONT_USE_CELLS)} {
      $inst swapMaster $stronger
      incr upsized
      break
    }
  }
}
eco_state "after sizing up $upsized drivers"

# Buffer the nets still over their limits, while room is left
# A net over its slew limit gets a buf_8 halfway from the driver to its
# loads, moved along that line off the macros, and a net over its
# capacitance limit gets one beside the driver. A long net can need a
# second round on the half beyond the buffer.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
  }
}
proc eco_off_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left - 5 && $x < $right + 5 && $y > $bottom - 5 && $y < $top + 5} {
      return 0
    }
  }
  return 1
}
proc eco_pin_center {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}
set buffered 0
set room [eco_room]
foreach round {1 2 3} {
  set nets [dict get [eco_limit_nets $::env(REPORTS_DIR)/eco_repair_limits.rpt] data]
  report_check_types -max_capacitance -violators -no_line_splits > $::env(REPORTS_DIR)/eco_repair_capacitance.rpt
  set capacitance_pins [lmap item [eco_limit_pins $::env(REPORTS_DIR)/eco_repair_capacitance.rpt] {lindex $item 1}]
  set count $buffered
  foreach name $nets {
    if {$buffered >= $room} {
      puts "eco repair: no room left to buffer $name"
      continue
    }
    set net [get_nets $name]
    if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      continue
    }
    lassign [eco_pin_center $driver] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
      lassign [eco_pin_center $load] x y
      set load_x [expr {$load_x + $x / [llength $loads]}]
      set load_y [expr {$load_y + $y / [llength $loads]}]
    }
    set location [list $driver_x $driver_y]
    set fractions {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75}
    if {[get_full_name $driver] in $capacitance_pins} {
      set fractions {}
    }
    foreach fraction $fractions {
      set x [expr {$driver_x + $fraction * ($load_x - $driver_x)}]
      set y [expr {$driver_y + $fraction * ($load_y - $driver_y)}]
      if {[eco_off_macros $x $y]} {
        set location [list $x $y]
        break
      }
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -location $location \
      -buffer_name eco_repair_buffer_$buffered -net_name eco_repair_net_$buffered
    incr buffered
  }
  eco_state "after buffering round $round, $buffered buffers"
  if {$buffered == $count} {
    break
  }
}

# Judge slew at the SDC's limit again
set_max_transition $slew_limit [current_design]

# Repair setup and hold on the new cells, within the cells left to the ECO
# Base cells are held as well, since a resized base cell can move. The
# buffer limit of repair_timing is a share of every cell in the block, so
# the share is worked out from the cells left under the limit.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
proc eco_repair_timing {kind} {
  set left [eco_room]
  if {$left <= 0} {
    puts "eco repair: no room left for $kind repair"
    return
  }
  set percent [expr {100.0 * $left / [llength [[ord::get_db_block] getInsts]]}]
  if {[catch {repair_timing -$kind -${kind}_margin 0.05 -max_buffer_percent $percent -verbose} message]} {
    puts "eco repair: $kind repair stopped: $message"
  }
}
eco_repair_timing setup
set state [eco_state "after setup repair"]

# Repair hold only where the ECO made it worse
foreach corner {slow fast} {
  if {[dict get $state hold_$corner] < min(0.0, [dict get $input_state hold_$corner])} {
    eco_repair_timing hold
    set state [eco_state "after hold repair"]
    break
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held {
  $net setDoNotTouch 0
}
eco_step "repaired"

# Legalize only new and resized cells
# Every cell that repair left alone is locked around the placer and placed
# again after it, so that the routing of untouched nets stays valid.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed
  }
}
source $::env(RSD_FLOW_DIR)/padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_step "legalized $changed new or resized cells"

# Unroute each net whose pins changed or whose cells changed or moved
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_repair_congestion.rpt
eco_step "unrouted $unrouted nets and routed them globally"

# Count the markers of a router report
proc eco_drc_count {report} {
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Route in detail
# A wire that the router reads as a diagonal stops it in its first
# iteration, so such nets are unrouted first.
proc eco_detailed_route {label} {
  foreach net [eco_diagonal_nets [ord::get_db_block]] {
    odb::dbWire_destroy [$net getWire]
  }
  set report $::env(REPORTS_DIR)/eco_repair_drc_$label.rpt
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_repair_maze.log \
    -or_seed $::env(OR_SEED) -verbose 1
  set count [eco_drc_count $report]
  eco_step "detailed route $label: $count violations"
  return $count
}
set violations [eco_detailed_route first]
write_db [file rootname $::env(RSD_ECO_OUTPUT)]_routed.odb

# Hold the free diode names while the antenna repairer is built
# OpenROAD names each diode ANTENNA_<n> from a counter that it sets once a
# session, at the first free name, and crashes in RepairAntennas::setDiodeLoc
# once a later name is taken (dbInst::create returns NULL). The patch removes
# the diodes of the nets it removes, which leaves gaps among the base's names
# (run r13: 46 below ANTENNA_4134), so unplaced cells hold the gaps while a
# repair of no iterations builds the repairer, and new diodes are numbered
# after the base's.
set diode_names {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} {
    lappend diode_names $index
    set diode_master [$inst getMaster]
  }
}
set holders {}
if {[llength $diode_names]} {
  set last_diode [tcl::mathfunc::max {*}$diode_names]
  for {set index 1} {$index < $last_diode} {incr index} {
    if {[$block findInst ANTENNA_$index] eq "NULL"} {
      lappend holders [odb::dbInst_create $block $diode_master ANTENNA_$index]
    }
  }
}
repair_antennas -iterations 0
foreach inst $holders {
  odb::dbInst_destroy $inst
}
eco_step "held [llength $holders] free diode names while the antenna repairer was built"

# Return the diodes of each net that are not in a list of cells
proc eco_net_diodes {known} {
  set diodes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || [dict exists $known [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict lappend diodes [[$iterm getNet] getName] $inst
      }
    }
  }
  return $diodes
}

# Return the nets that a check_antennas report lists
proc eco_antenna_nets {report count} {
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (.+)$} $line -> name]} {
      lappend nets [string trim $name]
    }
  }
  close $handle
  if {[llength $nets] != $count} {
    error "eco repair: $count antenna violations, [llength $nets] nets in $report"
  }
  return $nets
}

# Repair antennas with diodes, up to four rounds, within the cell limit
# After detailed routing repair_antennas adds diodes alone (jumpers need a
# global route), and each net that it repairs is routed again. Where a round
# asks for more diodes than the limit leaves, the nets that need the fewest
# keep theirs, and the others lose their new diodes but are still routed
# again, which cleared four of six such nets on run r13's ECO database. The
# rounds stop once every net still over has asked for more diodes than are
# left, because a round that kept no diode there put a neighbour over.
#
# As in the post-route stage (eco_route_antennas in flow/eco_procs.tcl), the
# incremental global route that repair_antennas runs for each net that it
# repairs ignores the clock nets' layers, so the rounds use the stage's
# ratio margin (RSD_ECO_ANTENNA_MARGIN percent, 0 unless set) and each
# clock net left without its wire takes back its guides from before the
# round, with its new guides within two gcells of its new or moved cells.
# With a margin of 10, run r29's ECO repair gave 68 diodes in its first
# round.
set margin [expr {[info exists ::env(RSD_ECO_ANTENNA_MARGIN)] ? $::env(RSD_ECO_ANTENNA_MARGIN) : 0}]
set round 0
set wanted [dict create]
set round_report $::env(REPORTS_DIR)/eco_repair_antennas_round.log
while {[set over [check_antennas -report_file $round_report]] > 0 && $round < 4} {
  lassign [eco_changes] added moved
  set room [expr {$limit - $added - $moved}]
  set hopeless 1
  foreach net [eco_antenna_nets $round_report $over] {
    if {![dict exists $wanted $net] || [dict get $wanted $net] <= $room} {
      set hopeless 0
    }
  }
  if {$hopeless} {
    eco_step "no room for the diodes that the $over nets still over need, $room cells left"
    break
  }

  incr round
  set known [eco_cells $block]
  set clock_routes [::rsd_stage::eco_clock_routes $block]
  repair_antennas -ratio_margin $margin
  set new_diodes [eco_net_diodes $known]
  set counts [lsort -integer -index 1 [lmap net [dict keys $new_diodes] {list $net [llength [dict get $new_diodes $net]]}]]
  set kept 0
  set dropped 0
  foreach item $counts {
    lassign $item net count
    if {$count <= $room} {
      incr room -$count
      incr kept $count
    } else {
      foreach inst [dict get $new_diodes $net] {
        odb::dbInst_destroy $inst
      }
      dict set wanted $net $count
      incr dropped $count
      puts "eco repair: antenna round $round: no room for $count diodes on $net"
    }
  }
  set restored [::rsd_stage::eco_clock_guides_restore $block $clock_routes]
  eco_step "antenna round $round: $kept diodes kept, $dropped removed for want of room,\
    $restored clock nets given their guides again"
  set violations [eco_detailed_route antenna_$round]
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_repair_antennas.log]

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco repair: the design has unrouted nets"
}
write_db $::env(RSD_ECO_OUTPUT)
eco_step "wrote $::env(RSD_ECO_OUTPUT)"

# Report on a fresh extraction
eco_read_parasitics [eco_extract $::env(RSD_ECO_OUTPUT) after]
set output_state [eco_state "after repair"]
file copy -force $::env(REPORTS_DIR)/eco_repair_limits.rpt $::env(REPORTS_DIR)/eco_repair_limits_after.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_repair_setup_after.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_repair_hold_after.rpt

# Judge the result
# A routing fault, a figure worse than the input's or more changed cells
# than the limit stops the flow, and the database is renamed so that no
# later stage takes it.
set faults [eco_faults $input_state $output_state $violations $antennas]
if {[dict get $output_state changed] > $limit} {
  lappend faults "[dict get $output_state changed] cells added and moved, over $limit"
}
if {[llength $faults] > 0} {
  file rename -force $::env(RSD_ECO_OUTPUT) [file rootname $::env(RSD_ECO_OUTPUT)]_failed.odb
  error "eco repair: [join $faults {, }]"
}
eco_step "done: [dict get $output_state changed] cells added and moved, $violations router violations,\
  $antennas antenna violations after $round antenna rounds"
