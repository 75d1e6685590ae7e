# Procedures of the post-route stages (flow/eco_route.tcl and
# flow/eco_touchup.tcl)

# Print the minutes since the start
proc eco_step {label} {
  puts "eco: [format %6.1f [expr {([clock seconds] - $::stage_start) / 60.0}]] min: $label"
}

# Extract a database in a session of its own
# Extraction rewrites the wires of the database it runs on, and the detailed
# router then stops on them (DRT-1010), so the database that is routed again
# is never extracted here.
proc eco_extract {odb label} {
  set stem $::env(OBJECTS_DIR)/5_4_eco_$label
  exec env RSD_ECO_EXTRACT_ODB=$odb RSD_ECO_EXTRACT_STEM=$stem $::env(OPENROAD_EXE) -no_init \
    -threads $::env(NUM_CORES) -exit $::env(RSD_FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
  eco_step "extracted the $label database"
  return $stem
}

# Read the parasitics of each corner
proc eco_read_parasitics {stem} {
  foreach corner {slow fast} {
    if {![file exists ${stem}_$corner.spef]} {
      error "eco: no parasitics in ${stem}_$corner.spef"
    }
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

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

# Sort the nets over a slew or capacitance limit into clock and data nets
# Clock nets belong to the tree and are only reported here.
proc eco_limit_nets {report} {
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
  set nets [dict create data {} clock {} capacitance {}]
  foreach item [eco_limit_pins $report] {
    lassign $item check name

    # Look the pin up through its instance, since a pattern misses bus bits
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
      error "eco: no net found for $name in $report"
    }
    set kind [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" ? "clock" : "data"}]
    if {[get_full_name $net] ni [dict get $nets $kind]} {
      dict lappend nets $kind [get_full_name $net]
    }
    if {$kind eq "data" && $check eq "capacitance"} {
      dict lappend nets capacitance [get_full_name $net]
    }
  }
  return $nets
}

# Report slack at each corner and the nets over their limits
proc eco_state {label} {
  set nets [eco_limit_nets $::env(REPORTS_DIR)/5_4_eco_limits.rpt]
  set state [dict create]
  foreach corner {slow fast} {
    dict set state setup_$corner [sta::worst_slack -max -scene $corner]
    dict set state hold_$corner [sta::worst_slack -min -scene $corner]
  }
  dict set state tns [sta::total_negative_slack -max]
  dict set state data_nets [llength [dict get $nets data]]
  dict set state clock_nets [llength [dict get $nets clock]]
  puts "eco: $label: setup WNS [format %.3f [dict get $state setup_slow]] ns slow,\
    [format %.3f [dict get $state setup_fast]] ns fast, TNS [format %.3f [dict get $state tns]] ns,\
    hold WNS [format %.3f [dict get $state hold_slow]] ns slow, [format %.3f [dict get $state hold_fast]] ns fast,\
    nets over a slew or capacitance limit: [dict get $state data_nets] data, [dict get $state clock_nets] clock,\
    cells [llength [[ord::get_db_block] getInsts]]"
  foreach name [lrange [dict get $nets data] 0 9] {
    puts "eco: $label: data net over its limit: $name"
  }
  return $state
}

# Buffer the data nets that repair_design left over their limits
# It leaves some long nets alone (run r11: a buf_12 920 um from an SRAM's
# din0[22], run r15's ECO: a buf_12 1,080 um from its one load). A net over
# its slew limit gets a buffer halfway from the driver to its loads, moved
# along that line off the macros, since the placer would move a buffer on a
# macro far from its estimated place. Where that line crosses a macro from
# 0.2 to 0.8 of the way, the buffer goes to the point off the macros whose
# longer Manhattan distance to the driver and to the loads' centre is the
# least, on a 10 um grid, which lies in a channel round the macro: beside
# the driver it would leave the route round the macro to one buffer (run
# r30t: a buf_16 beside its driver, east of g_macro[7], left its one load
# 860 um west at 0.80 ns). A net whose loads' centre lies within 100 um of
# its driver keeps the buffer beside the driver, where it takes the loads off
# the driver and its wire adds little (run r29's base stage: a buf_8 on a
# net of 26 um along g_macro[4]'s edge). A net over its capacitance limit
# gets one beside the driver. The buffer is a buf_16 where either side is
# still 500 um or longer, as where the net crosses a macro (run r15's ECO: a
# buf_8 0.27 of the way, west of g_macro[6], left 810 um on met1 and met2 at
# 0.82 ns), else a buf_8. Returns the count of buffers.
proc eco_buffer_limit_nets {block report prefix} {
  set units [$block getDbUnitsPerMicron]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
    }
  }
  set index 0
  set limit_nets [eco_limit_nets $report]
  foreach name [dict get $limit_nets data] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      puts "eco: $name has no single cell driver, left alone"
      continue
    }
    lassign [eco_pin_center $driver $units] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
      lassign [eco_pin_center $load $units] x y
      set load_x [expr {$load_x + $x / [llength $loads]}]
      set load_y [expr {$load_y + $y / [llength $loads]}]
    }
    set location [list $driver_x $driver_y]
    set fractions {0.5}
    for {set step 1} {$step <= 30} {incr step} {
      lappend fractions [expr {0.5 - $step / 100.0}] [expr {0.5 + $step / 100.0}]
    }
    if {$name in [dict get $limit_nets capacitance]} {
      set fractions {}
    }
    set found 0
    foreach fraction $fractions {
      set x [expr {$driver_x + $fraction * ($load_x - $driver_x)}]
      set y [expr {$driver_y + $fraction * ($load_y - $driver_y)}]
      if {[eco_off_macros $macro_boxes $x $y]} {
        set location [list $x $y]
        set found 1
        break
      }
    }
    set reach [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {!$found && [llength $fractions] && $reach >= 100} {
      set location [eco_detour_point $block $macro_boxes $driver_x $driver_y $load_x $load_y]
    }

    # Size the buffer for the longer side
    lassign $location x y
    set span [expr {max(abs($x - $driver_x) + abs($y - $driver_y), abs($load_x - $x) + abs($load_y - $y))}]
    set cell [expr {$span >= 500 ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_8"}]
    insert_buffer -buffer_cell $cell -net $net -location $location \
      -buffer_name ${prefix}limit_buffer_$index -net_name ${prefix}limit_net_$index
    puts "eco: buffered $name with a [string range $cell 17 end] at ([format %.1f $x], [format %.1f $y]) um, [format %.0f $span] um on its longer side"
    incr index
  }
  return $index
}

# Return the point off the macros, inside the core, on a 10 um grid within
# 400 um of the box of two points, whose longer Manhattan distance to the
# two is the least, the shorter distance breaking ties
proc eco_detour_point {block macro_boxes x0 y0 x1 y1} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {max([$core xMin] / double($units), min($x0, $x1) - 400)}]
  set right [expr {min([$core xMax] / double($units), max($x0, $x1) + 400)}]
  set bottom [expr {max([$core yMin] / double($units), min($y0, $y1) - 400)}]
  set top [expr {min([$core yMax] / double($units), max($y0, $y1) + 400)}]
  set best {}
  for {set x [expr {10 * ceil($left / 10)}]} {$x <= $right} {set x [expr {$x + 10}]} {
    for {set y [expr {10 * ceil($bottom / 10)}]} {$y <= $top} {set y [expr {$y + 10}]} {
      if {![eco_off_macros $macro_boxes $x $y]} {
        continue
      }
      set near [expr {abs($x - $x0) + abs($y - $y0)}]
      set far [expr {abs($x - $x1) + abs($y - $y1)}]
      set key [list [expr {max($near, $far)}] [expr {min($near, $far)}]]
      if {$best eq {} || [lindex $key 0] < [lindex $best 0] ||
          ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        set best [list {*}$key $x $y]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no point off the macros near ($x0, $y0) and ($x1, $y1)"
  }
  return [lrange $best 2 3]
}

# Tell whether a point lies 5 um or more off every macro
proc eco_off_macros {macro_boxes x y} {
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x > $left - 5 && $x < $right + 5 && $y > $bottom - 5 && $y < $top + 5} {
      return 0
    }
  }
  return 1
}

# Return the centre of a pin in microns
proc eco_pin_center {pin units} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Return the pins of a net by name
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

# Route in detail
# Check the wires before each run, since one that the router reads as a
# diagonal stops it in its first iteration. Such nets are unrouted.
proc eco_detailed_route {label} {
  set diagonal [eco_diagonal_nets [ord::get_db_block]]
  puts "eco: $label: [llength $diagonal] nets with a diagonal segment"
  foreach net $diagonal {
    odb::dbWire_destroy [$net getWire]
  }
  set report $::env(REPORTS_DIR)/5_4_eco_drc_$label.rpt
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log \
    -or_seed $::env(OR_SEED) -verbose 1
  set count [eco_drc_count $report]
  eco_step "detailed route $label: $count violations"
  return $count
}

# Record each cell's master, location and orientation by name
proc eco_cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Record each net's pins by name
proc eco_net_states {block} {
  set states [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set states [$net getName] [eco_net_pins $net]
    }
  }
  return $states
}

# Legalize only new and resized cells
# Every cell that repair left alone is locked around the placer and placed
# again after it, so that the routing of untouched nets stays valid.
proc eco_legalize {block before} {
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
  puts "eco: legalized $changed new or resized cells"
}

# Unroute each net whose pins changed or whose cells changed or moved
proc eco_unroute {block before pins_before} {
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
  set open_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open_nets
    }
  }
  puts "eco: unrouted $unrouted nets, $open_nets nets without wires in all"
}

# Route in detail, then repair antennas until clean, up to five rounds
# Returns the router's violations and the antenna rounds. Each round costs a
# whole detailed route. Routing the nets still over afresh in later rounds
# made the router move their neighbours (13 nets over after the second such
# round on run r12's database), so the rounds only add diodes, but for a pin
# over its ratio in two rounds running, whose cell is resized
# (eco_antenna_resize). On run r12's database three rounds left two nets.
#
# repair_antennas destroys the detailed wire of every net that it gives a
# diode, or whose cell its legalization moves, and routes the net globally
# again on its own, before the router routes it in detail once more. That
# incremental global route ignores the clock nets' layers (met3 and met4):
# on run r28's database clock net clknet_branch_buffer_8 came back from its
# diodes with 754 um of met1 and 516 um of met2 in place of 822 um of met3
# and 525 um of met4, its subtree 0.23 ns later, and the stage stopped at
# its clock insertion check. A copy of that database, with one diode joined
# to the net and the same incremental route, put 649 um of the net's
# 1,332 um on met1 and met2, with the layers set again or not. So each clock
# net that a round leaves without its wire takes back its guides from
# before the round, with those of its new guides that lie within two gcells
# of a new or moved cell (eco_clock_guides_restore), and the router routes
# it on the layers of its old route.
#
# The ratio margin is RSD_ECO_ANTENNA_MARGIN percent, 0 unless set. With a
# margin of 10, on run r28's database, the first round gave diodes to 46
# nets and so routed them all again, where one net was over its ratio; the
# clock net above was over its ratio after that round's detailed route,
# though neither its cells nor its pins had changed. Without a margin a
# round routes again only the nets over their ratio; a net that its new
# route leaves over the ratio again takes another round (one of six in run
# r11 with no margin).
proc eco_route_antennas {prefix} {
  set violations [eco_detailed_route ${prefix}first]
  set round 0
  set previous [dict create]
  while {$round < 5} {
    set report $::env(REPORTS_DIR)/5_4_eco_antennas_${prefix}round_$round.log
    set count [check_antennas -report_file $report]
    if {$count == 0} {
      break
    }
    incr round
    set pins [eco_antenna_pins $report $count]
    set stubborn [dict filter $pins script {pin factor} {dict exists $previous $pin}]
    set previous $pins
    # Off unless RSD_ANTENNA_RESIZE is 1: on a copy of run r18's routed
    # database (run r23w) the resized cell's input nets were left open, with
    # a new cell as with swapMaster (design review CR-17)
    if {[dict size $stubborn] > 0 && [info exists ::env(RSD_ANTENNA_RESIZE)] && $::env(RSD_ANTENNA_RESIZE) == 1} {
      eco_antenna_resize $stubborn
    }
    set clock_routes [eco_clock_routes [ord::get_db_block]]
    repair_antennas -ratio_margin [expr {[info exists ::env(RSD_ECO_ANTENNA_MARGIN)] ? $::env(RSD_ECO_ANTENNA_MARGIN) : 0}]
    eco_clock_guides_restore [ord::get_db_block] $clock_routes
    set violations [eco_detailed_route ${prefix}antenna_$round]
  }
  return [list $violations $round]
}

# Record each routed clock net: its cells' places, by pin, and its guides
# Each guide is its layer, via layer, box and flags.
proc eco_clock_routes {block} {
  set routes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set places [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set places [$inst getName]/[[$iterm getMTerm] getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set routes [$net getName] [list $places [eco_guide_list $net]]
  }
  return $routes
}

# Return a net's guides as lists of layer, via layer, box and flags
# The global router gives each guide a via layer, its own layer where it
# has no via; a guide without one is set again with its own layer.
proc eco_guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm] [$guide isCongested]]
  }
  return $guides
}

# Give each clock net that antenna repair left without its wire its guides
# from before the repair (see eco_route_antennas), with those of its new
# guides that lie within two gcells of a cell that is new on the net or has
# moved. Returns the nets whose guides were set again.
proc eco_clock_guides_restore {block routes} {
  set tech [[ord::get_db] getTech]
  set reach [expr {2 * [$block getGCellTileSize]}]
  set restored 0
  dict for {name route} $routes {
    lassign $route places guides
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: clock net $name is gone after antenna repair"
    }
    if {[$net getWire] ne "NULL"} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {![dict exists $places $pin] || [dict get $places $pin] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
    set added {}
    foreach guide [eco_guide_list $net] {
      lassign $guide layer via x0 y0 x1 y1
      if {[lsearch -exact $guides $guide] >= 0} {
        continue
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
          lappend added $guide
          break
        }
      }
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide [concat $guides $added] {
      lassign $guide layer via x0 y0 x1 y1 term congested
      set created [odb::dbGuide_create $net [$tech findLayer $layer] \
        [$tech findLayer [expr {$via eq "" ? $layer : $via}]] [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $created setIsConnectedToTerm $term
    }
    puts "eco: clock net $name routed again after antenna repair: [llength $boxes] new or moved cells,\
      [llength $guides] guides from before the repair and [llength $added] new guides beside those cells"
    incr restored
  }
  return $restored
}

# Return the pins over an antenna ratio in a check_antennas report
# Each pin maps to its worst ratio over the required one. A report that
# lists fewer nets than check_antennas counted, or a violation whose ratio
# cannot be read, is an error, so that no violation goes unseen.
proc eco_antenna_pins {report count} {
  set pins [dict create]
  set nets {}
  set pin ""
  set ratio ""
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      lappend nets $net
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      set ratio ""
    } elseif {[regexp {^\s+(?:Partial|Cumulative) (?:side )?area ratio:\s+([0-9.eE+-]+)} $line -> ratio]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq "" || $ratio eq "" || ![regexp {Required ratio:\s+([0-9.eE+-]+)} $line -> required] || $required <= 0} {
        close $stream
        error "eco: unread antenna violation in $report: $line"
      }
      set factor [expr {$ratio / $required}]
      if {![dict exists $pins $pin] || [dict get $pins $pin] < $factor} {
        dict set pins $pin $factor
      }
    }
  }
  close $stream
  if {[llength $nets] < $count || [dict size $pins] == 0} {
    error "eco: $report lists [llength $nets] nets and [dict size $pins] pins, check_antennas counted $count nets"
  }
  return $pins
}

# Return the gate area of each input pin in the cell LEF, by master and pin
proc eco_gate_areas {} {
  if {[info exists ::eco_gate_area_table]} {
    return $::eco_gate_area_table
  }
  set table [dict create]
  foreach lef $::env(SC_LEF) {
    set stream [open $lef]
    set macro ""
    set pin ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$macro ne "" && $pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
        dict set table $macro $pin $area
      }
    }
    close $stream
  }
  set ::eco_gate_area_table $table
  return $table
}

# Return the smallest size of a pin's cell whose gate area covers its ratio
# The size's gate area on the pin must cover the pin's ratio factor with 15%
# to spare. Returns "" where no size of the cell's function has it.
proc eco_antenna_size {pin master terminal factor} {
  set areas [eco_gate_areas]
  set db [ord::get_db]
  if {![dict exists $areas $master $terminal] || ![regexp {^(.*)_([0-9]+)$} $master -> stem size]} {
    puts "eco: antenna pin $pin: no gate area or size for $master, diodes only"
    return ""
  }
  set need [expr {[dict get $areas $master $terminal] * $factor * 1.15}]
  foreach candidate [lsort -integer [lmap name [dict keys $areas] {
      if {![regexp "^[string map {. \\.} $stem]_(\[0-9\]+)\$" $name -> n] || $n <= $size} continue
      set n}]] {
    set name ${stem}_$candidate
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && [dict exists $areas $name $terminal] && [dict get $areas $name $terminal] >= $need
        && [$db findMaster $name] ne "NULL"} {
      return $name
    }
  }
  puts "eco: antenna pin $pin: no size of $stem has [format %.4f $need] um2 of gate area, diodes only"
  return ""
}

# Resize the cells of pins that stay over an antenna ratio
# Each resized cell is a new cell, named after the old with _eco_antenna.
# repair_antennas puts its diodes beside the gate, but the router joins them
# to the net elsewhere, so the pin's own metal island stays as it was. On
# run r22's database ten diodes on net38203 left u_buffer/_6736_/C (or4_1)
# at a met1 side-area ratio of 469.86 against 400 through five rounds, and a
# full new route of the net in run r23 gave the same ratio. A larger cell of
# the same function with more gate area on the pin lowers the ratio in
# proportion: each such cell takes the smallest size whose gate area covers
# the pin's ratio with 15% to spare. The resized cells are legalized and
# their nets routed globally again in an incremental route of their own.
# Returns the cells resized.
proc eco_antenna_resize {pins} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set areas [eco_gate_areas]
  set cells_before [eco_cell_states $block]
  set pins_before [eco_net_states $block]
  set resized 0
  set replaced [dict create]
  global_route -start_incremental
  dict for {pin factor} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    set terminal [string range $pin $slash+1 end]
    if {$inst eq "NULL" && [dict exists $replaced [string range $pin 0 $slash-1]]} {
      continue
    }
    if {$inst eq "NULL"} {
      error "eco: no cell for antenna pin $pin"
    }
    set master [[$inst getMaster] getName]
    set choice [eco_antenna_size $pin $master $terminal $factor]
    if {$choice eq ""} {
      continue
    }
    # A new cell in place of the old, rather than swapMaster: in run r24 a
    # swapped cell kept its old pin access, and the router joined its four
    # inputs at the old cell's pins (four opens at sign-off).
    set name [$inst getName]
    set cell [odb::dbInst_create $block [$db findMaster $choice] ${name}_eco_antenna]
    $cell setOrient [$inst getOrient]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set mterm [[$iterm getMTerm] getName]
        $iterm disconnect
        [$cell findITerm $mterm] connect $net
      }
    }
    odb::dbInst_destroy $inst
    dict set replaced $name 1
    puts "eco: antenna pin $pin at [format %.2f $factor] of its ratio: $name ($master) replaced by [$cell getName] ($choice)"
    incr resized
  }
  if {$resized > 0} {
    eco_legalize $block $cells_before
    eco_unroute $block $cells_before $pins_before
  }
  global_route -end_incremental
  return $resized
}

# Resize the cells of the input's pins that diodes left over their ratio
# A pin over its ratio in the routed input whose net already carries a
# diode was left so by the flow's own antenna repair; more diodes did not
# clear such a pin in the post-route stage of runs r22 and r23
# (net38203). Its cell takes a larger size by replace_cell, as the clock
# drivers do, before the stage's estimates and incremental global route
# (a cell resized after them stopped a later insert_buffer with EST-0104
# in run r26), and before any detailed route in this session: resized
# between detailed routes of one session, the cell's input nets were
# routed to the old pins (runs r23w and r24, design review CR-17), since
# the router keeps its own copy of the design from its first call. The
# stage legalizes the cell with its other changes and routes its nets
# again. Returns the cells resized.
proc eco_input_antenna_resize {report count} {
  if {$count == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set resized 0
  dict for {pin factor} [eco_antenna_pins $report $count] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
      error "eco: no cell for antenna pin $pin"
    }
    set terminal [string range $pin $slash+1 end]
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: antenna pin $pin has no net"
    }
    set diodes 0
    foreach other [[$iterm getNet] getITerms] {
      if {[string match *diode* [[[$other getInst] getMaster] getName]]} {
        incr diodes
      }
    }
    puts "eco: input antenna pin $pin at [format %.2f $factor] of its ratio, $diodes diodes on [[$iterm getNet] getName]"
    if {$diodes == 0} {
      continue
    }
    set master [[$inst getMaster] getName]
    set choice [eco_antenna_size $pin $master $terminal $factor]
    if {$choice eq ""} {
      continue
    }
    set cells [get_cells [$inst getName]]
    if {[llength $cells] != 1} {
      error "eco: antenna pin $pin: [llength $cells] cells found for [$inst getName]"
    }
    replace_cell $cells $choice
    if {[[$inst getMaster] getName] ne $choice} {
      error "eco: antenna pin $pin: [$inst getName] is still [[$inst getMaster] getName]"
    }
    puts "eco: antenna pin $pin: [$inst getName] from $master to $choice"
    incr resized
  }
  return $resized
}

# Fill, join the supplies and write the database
proc eco_fill_write {output} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  write_db $output
  eco_step "wrote $output"
}
