# Core clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Share the block with the procs, which the flow sources from within a proc
set ::clock_block $block
set ::clock_dbu $dbu
set ::clock_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]

# Net limits
set ::clock_wire_ff 0.215
set ::clock_buffer_pin_ff 7.45
set ::clock_sink_pin_ff 1.7
set ::clock_leaf_sinks 24
set ::clock_leaf_ff 100
set ::clock_tap_ff 250
set ::clock_branch_ff 300
set ::clock_trunk_ff 300
set gate_ff 50

# Keep each tap within 2,500 um of route from the trunk buffers. A trunk net
# reaches 1,360 um, and 1,140 um more of branch leaves a branch net about
# 50 fF for its pins and its spread.
set ::clock_tap_reach 2500

# Estimate the wire of a bounding box
proc box_um {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  lassign [lindex $points 0] x_min y_min
  set x_max $x_min
  set y_max $y_min
  foreach point $points {
    lassign $point x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set width [expr {$x_max - $x_min}]
  set height [expr {$y_max - $y_min}]
  return [expr {max($width + $height, 0.7 * sqrt($count * $width * $height) + 0.5 * ($width + $height))}]
}

# Collect the macros and the buffer keepouts
# No tree buffer may stand on a macro with its halo or in the write S channel,
# which is closed to other logic.
set ::clock_macros {}
set ::clock_keepouts {}
set halo 22.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] x_min y_min x_max y_max
    lappend ::clock_macros [list $x_min $y_min $x_max $y_max]
    lappend ::clock_keepouts [list [expr {$x_min - $halo}] [expr {$y_min - $halo}] [expr {$x_max + $halo}] [expr {$y_max + $halo}]]
  }
}
set core [$block getCoreArea]
set ::clock_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box yMin] <= [$core yMin]} {
    lappend ::clock_keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}

# Move a point out of boxes, within the core
proc move_out {x y boxes} {
  lassign $::clock_core core_x_min core_y_min core_x_max core_y_max
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set moves {}
      foreach move [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
        [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]] {
        lassign $move distance move_x move_y
        if {$move_x > $core_x_min && $move_x < $core_x_max && $move_y > $core_y_min && $move_y < $core_y_max} {
          lappend moves $move
        }
      }
      if {[llength $moves]} {
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      }
    }
  }
  return [list $x $y]
}

# Snap a buffer point out of the keepouts
# It runs twice, since a move out of one box can end in the next.
proc snap_point {x y} {
  lassign [move_out $x $y $::clock_keepouts] x y
  return [move_out $x $y $::clock_keepouts]
}

# Find the snapped mean of a group
proc group_centre {group} {
  set x 0.0
  set y 0.0
  foreach point $group {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [snap_point [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Check a straight segment against the macros
proc segment_clear {x1 y1 x2 y2} {
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  foreach box $::clock_macros {
    lassign $box x_min y_min x_max y_max
    if {$right > $x_min && $left < $x_max && $top > $y_min && $bottom < $y_max} {
      return 0
    }
  }
  return 1
}

# Find a clear L-shaped bend
proc clear_bend {x1 y1 x2 y2} {
  if {[segment_clear $x1 $y1 $x2 $y1] && [segment_clear $x2 $y1 $x2 $y2]} {
    return [list $x2 $y1]
  }
  if {[segment_clear $x1 $y1 $x1 $y2] && [segment_clear $x1 $y2 $x2 $y2]} {
    return [list $x1 $y2]
  }
  return {}
}

# Join the macro corners by shortest paths
set ::clock_corners {}
foreach box $::clock_macros {
  lassign $box x_min y_min x_max y_max
  foreach x [list [expr {$x_min - 1}] [expr {$x_max + 1}]] {
    foreach y [list [expr {$y_min - 1}] [expr {$y_max + 1}]] {
      lappend ::clock_corners [list $x $y]
    }
  }
}
set corner_count [llength $::clock_corners]
for {set i 0} {$i < $corner_count} {incr i} {
  lassign [lindex $::clock_corners $i] x1 y1
  for {set j 0} {$j < $corner_count} {incr j} {
    lassign [lindex $::clock_corners $j] x2 y2
    set ::corner_next($i,$j) $j
    if {$i == $j} {
      set ::corner_um($i,$j) 0.0
    } elseif {[clear_bend $x1 $y1 $x2 $y2] ne {}} {
      set ::corner_um($i,$j) [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    } else {
      set ::corner_um($i,$j) 1e9
    }
  }
}
for {set k 0} {$k < $corner_count} {incr k} {
  for {set i 0} {$i < $corner_count} {incr i} {
    for {set j 0} {$j < $corner_count} {incr j} {
      set through [expr {$::corner_um($i,$k) + $::corner_um($k,$j)}]
      if {$through < $::corner_um($i,$j)} {
        set ::corner_um($i,$j) $through
        set ::corner_next($i,$j) $::corner_next($i,$k)
      }
    }
  }
}

# Route between two points round the macros
proc route_path {x1 y1 x2 y2} {
  lassign [move_out $x1 $y1 $::clock_macros] x1 y1
  lassign [move_out $x2 $y2 $::clock_macros] x2 y2
  set key "$x1 $y1 $x2 $y2"
  if {[info exists ::clock_routes($key)]} {
    return $::clock_routes($key)
  }
  set bend [clear_bend $x1 $y1 $x2 $y2]
  if {$bend ne {}} {
    set ::clock_routes($key) [list [list $x1 $y1] $bend [list $x2 $y2]]
    return $::clock_routes($key)
  }

  # Go by the corners seen from either end
  set starts {}
  set ends {}
  set index 0
  foreach corner $::clock_corners {
    lassign $corner x y
    if {[clear_bend $x1 $y1 $x $y] ne {}} {
      lappend starts $index [expr {abs($x - $x1) + abs($y - $y1)}]
    }
    if {[clear_bend $x $y $x2 $y2] ne {}} {
      lappend ends $index [expr {abs($x2 - $x) + abs($y2 - $y)}]
    }
    incr index
  }
  set best 1e9
  set first -1
  set last -1
  foreach {i start_um} $starts {
    foreach {j end_um} $ends {
      set length [expr {$start_um + $::corner_um($i,$j) + $end_um}]
      if {$length < $best} {
        set best $length
        set first $i
        set last $j
      }
    }
  }
  if {$first < 0} {
    set ::clock_routes($key) [list [list $x1 $y1] [list $x2 $y1] [list $x2 $y2]]
    return $::clock_routes($key)
  }
  set nodes [list [list $x1 $y1] [lindex $::clock_corners $first]]
  set index $first
  while {$index != $last} {
    set index $::corner_next($index,$last)
    lappend nodes [lindex $::clock_corners $index]
  }
  lappend nodes [list $x2 $y2]
  set path [list [lindex $nodes 0]]
  foreach from [lrange $nodes 0 end-1] to [lrange $nodes 1 end] {
    lappend path [clear_bend {*}$from {*}$to] $to
  }
  set ::clock_routes($key) $path
  return $path
}

# Measure a path
proc path_um {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Find a point along a path
proc path_point {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $step && $step > 0} {
      set share [expr {$distance / $step}]
      return [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $path end]
}

# Estimate a net's load in fF
# The bounding box of driver and loads is lengthened by the detour of the load
# whose route round the macros is longest.
proc net_ff {driver loads pin_ff} {
  set points $loads
  set detour 0.0
  if {$driver ne {}} {
    lappend points $driver
    lassign $driver x y
    foreach load $loads {
      lassign $load load_x load_y
      set route [path_um [route_path $x $y $load_x $load_y]]
      set detour [expr {max($detour, $route - abs($load_x - $x) - abs($load_y - $y))}]
    }
  }
  return [expr {([box_um $points] + $detour) * $::clock_wire_ff + [llength $loads] * $pin_ff}]
}

# Find where the route from the trunks enters a group
# The route heads for the group's centre and stops short at reach_um, so that
# a buffer there stands on its driver's route and reaches no load by going
# back along the wire.
proc entry_point {points reach_um} {
  lassign $::clock_trunk_point x y
  set path [route_path $x $y {*}[group_centre $points]]
  set length [expr {min([path_um $path], $reach_um)}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set distance 0.0
  while {$distance + 20 <= $length} {
    lassign [path_point $path $distance] x y
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      break
    }
    set distance [expr {$distance + 20}]
  }
  return [snap_point {*}[path_point $path $distance]]
}

# Find the reach of a trunk net
proc trunk_reach {branches} {
  return [expr {($::clock_trunk_ff - $branches * $::clock_buffer_pin_ff) / $::clock_wire_ff}]
}

# Place a tap or a branch
proc tap_point {group} {
  return [entry_point $group 1e9]
}
proc branch_point {group} {
  return [entry_point $group [trunk_reach 1]]
}

# Pull a tap back towards the trunks
# The tap net then carries the last of the distance to far leaves. The tap
# stops at its net's limit, or a trunk net's reach from the trunk buffers.
proc pulled_tap_point {group} {
  set point [tap_point $group]
  lassign $::clock_trunk_point x y
  set path [route_path {*}$point $x $y]
  set back [expr {[path_um $path] - [trunk_reach 1]}]
  set best $point
  for {set distance 25.0} {$distance <= $back} {set distance [expr {$distance + 25}]} {
    set candidate [snap_point {*}[path_point $path $distance]]
    if {[net_ff $candidate $group $::clock_buffer_pin_ff] > $::clock_tap_ff} {
      break
    }
    set best $candidate
  }
  return $best
}

# Test whether a group fits its level
proc leaf_fits {group} {
  return [expr {[llength $group] <= $::clock_leaf_sinks && [net_ff {} $group $::clock_sink_pin_ff] <= $::clock_leaf_ff}]
}
proc tap_fits {group} {
  if {[net_ff [tap_point $group] $group $::clock_buffer_pin_ff] > $::clock_tap_ff} {
    return 0
  }
  lassign $::clock_trunk_point x y
  return [expr {[path_um [route_path $x $y {*}[pulled_tap_point $group]]] <= $::clock_tap_reach}]
}
proc branch_fits {group} {
  return [expr {[net_ff [branch_point $group] $group $::clock_buffer_pin_ff] <= $::clock_branch_ff}]
}

# Place the branches of one trunk
# Each stands on its route as far out as the trunk net's limit allows. The
# result holds the branch points, the trunk net's estimate and the worst
# estimate of the trunk and branch nets.
proc place_branches {groups} {
  set reach [trunk_reach [llength $groups]]
  while {1} {
    set points [lmap group $groups {entry_point $group $reach}]
    set trunk_load [net_ff $::clock_trunk_point $points $::clock_buffer_pin_ff]
    if {$trunk_load <= $::clock_trunk_ff || $reach < 50} {
      break
    }
    set reach [expr {$reach - 50}]
  }
  set worst $trunk_load
  foreach group $groups point $points {
    set worst [expr {max($worst, [net_ff $point $group $::clock_buffer_pin_ff])}]
  }
  return [list $points $trunk_load $worst]
}

# Split points at the median of the longer side until each group fits
proc split_groups {points fits} {
  if {[llength $points] <= 1 || [$fits $points]} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $points] / 2}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fits] \
    [split_groups [lrange $sorted $half end] $fits]]
}

# Add a clock buffer with its net
proc add_buffer {name point input} {
  lassign $point x y
  set inst [odb::dbInst_create $::clock_block $::clock_master "clkbuf_${name}_clk"]
  $inst setLocation [expr {int($x * $::clock_dbu)}] [expr {int($y * $::clock_dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::clock_block "clknet_$name"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $inst
}

# Locate a pin in microns
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $::clock_dbu}] [expr {double($y) / $::clock_dbu}]]
}

# Record the worst estimate per level
proc note_estimate {level ff} {
  if {![dict exists $::clock_worst $level] || $ff > [dict get $::clock_worst $level]} {
    dict set ::clock_worst $level $ff
  }
}
set ::clock_worst {}

# Find the clock sources: the ungated root and the four unit gates
set root_buffer [$block findInst clock_root_buffer]
set root_net [[$root_buffer findITerm X] getNet]
set gate_x [lindex [$root_buffer getLocation] 0]
set gate_y [lindex [[$block findInst u_row_gate/u_cell] getLocation] 1]

# Match the gates' delay on the ungated clock with a weak buffer beside them
set match_master [$db findMaster $::env(RSD_CLOCK_MATCH_CELL)]
set match [odb::dbInst_create $block $match_master clkbuf_match_ungated_clk]
$match setLocation [expr {$gate_x - int(12 * $dbu)}] $gate_y
$match setPlacementStatus PLACED
set ungated_net [odb::dbNet_create $block clknet_match_ungated]
$ungated_net setSigType CLOCK
set ungated_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![regexp clkp [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated_sinks $iterm
  }
}
[$match findITerm A] connect $root_net
[$match findITerm X] connect $ungated_net
set sources [list [list ungated $match $ungated_net $ungated_sinks]]

# Take each gate's clock from its old trunk buffer
foreach inst [$block getInsts] {
  if {![regexp {clkp} [[$inst getMaster] getName]]} {
    continue
  }
  regexp {u_([a-z]+)_gate} [$inst getName] -> clock
  set gate_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set old [$iterm getInst]
    set old_net [[$old findITerm X] getNet]
    foreach sink [$old_net getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks $sink
      }
    }
    [$old findITerm A] disconnect
    [$old findITerm X] disconnect
    odb::dbInst_destroy $old
  }
  lappend sources [list $clock $inst $gate_net $sinks]
}

# Build the tree of each clock
foreach source $sources {
  lassign $source clock gate source_net sinks
  set points [lmap iterm $sinks {concat [pin_point $iterm] [list $iterm]}]

  # Stack the trunk buffers above the gate
  lassign [$gate getLocation] trunk_x trunk_y
  set trunk_points {}
  for {set row 0} {$row < 12} {incr row} {
    lappend trunk_points [list [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu + 5.44 + 2.72 * $row}]]
  }
  set ::clock_trunk_point [lindex $trunk_points 0]
  set gate_point [list [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu}]]

  # Cluster sinks into leaves
  set leaves {}
  set number 0
  foreach group [split_groups $points leaf_fits] {
    set point [group_centre $group]
    note_estimate leaf [net_ff {} $group $::clock_sink_pin_ff]
    set leaf [add_buffer "leaf_${clock}_$number" $point $source_net]
    set leaf_net [[$leaf findITerm X] getNet]
    foreach sink $group {
      set iterm [lindex $sink 2]
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    lappend leaves [concat $point [list [$leaf findITerm A]]]
    incr number
  }

  # Group leaves under taps
  set taps {}
  set number 0
  foreach group [split_groups $leaves tap_fits] {
    set point [pulled_tap_point $group]
    note_estimate tap [net_ff $point $group $::clock_buffer_pin_ff]
    set tap [add_buffer "tap_${clock}_$number" $point $source_net]
    foreach leaf $group {
      [lindex $leaf 2] disconnect
      [lindex $leaf 2] connect [[$tap findITerm X] getNet]
    }
    lappend taps [concat $point [list [$tap findITerm A]]]
    incr number
  }

  # Group taps under branches
  set branch_groups [split_groups $taps branch_fits]

  # Count the trunks the gate can drive
  set capacity 1
  while {$capacity < [llength $trunk_points] &&
         [net_ff $gate_point [lrange $trunk_points 0 $capacity] $::clock_buffer_pin_ff] <= $gate_ff} {
    incr capacity
  }

  # Share trunks between branches where the clock has more branches than its
  # gate can drive, two branches to a trunk where that is enough. Each merge
  # joins the two trunks whose shared layout keeps the worst estimate lowest.
  set trunks [lmap group $branch_groups {list $group}]
  set share [expr {([llength $branch_groups] + $capacity - 1) / $capacity}]
  array unset layouts
  while {[llength $trunks] > $capacity} {
    set best {}
    set best_ff 1e9
    for {set i 0} {$i < [llength $trunks]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $trunks]} {incr j} {
        set merged [concat [lindex $trunks $i] [lindex $trunks $j]]
        if {[llength $merged] > $share} {
          continue
        }
        if {![info exists layouts($merged)]} {
          set layouts($merged) [place_branches $merged]
        }
        set worst [lindex $layouts($merged) 2]
        if {$worst < $best_ff} {
          set best [list $i $j]
          set best_ff $worst
        }
      }
    }
    if {$best eq {}} {
      incr share
      continue
    }
    lassign $best i j
    set merged [concat [lindex $trunks $i] [lindex $trunks $j]]
    set trunks [lreplace $trunks $j $j]
    set trunks [lreplace $trunks $i $i $merged]
  }

  # Place the branches on their routes
  set number 0
  set trunk_index 0
  foreach trunk_groups $trunks {
    lassign [place_branches $trunk_groups] points trunk_load
    note_estimate trunk $trunk_load
    set trunk [add_buffer "trunk_${clock}_$trunk_index" [lindex $trunk_points $trunk_index] $source_net]
    foreach group $trunk_groups point $points {
      note_estimate branch [net_ff $point $group $::clock_buffer_pin_ff]
      set branch [add_buffer "branch_${clock}_$number" $point [[$trunk findITerm X] getNet]]
      foreach tap $group {
        [lindex $tap 2] disconnect
        [lindex $tap 2] connect [[$branch findITerm X] getNet]
      }
      incr number
    }
    incr trunk_index
  }
  note_estimate gate [net_ff $gate_point [lrange $trunk_points 0 [expr {$trunk_index - 1}]] $::clock_buffer_pin_ff]
  puts "clock tree: $clock, [llength $sinks] sinks, [llength $leaves] leaves, [llength $taps] taps, $number branches, $trunk_index trunks (gate drives up to $capacity)"
}

# Report the worst estimates
dict for {level ff} $::clock_worst {
  puts [format "clock tree: worst estimated %s net %.1f fF" $level $ff]
}

# Legalize the new buffers
detailed_placement
check_placement -verbose

# List the leaves at or below a buffer
proc leaves_below {inst} {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    return [list [$inst getName]]
  }
  set leaves {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend leaves {*}[leaves_below [$iterm getInst]]
    }
  }
  return $leaves
}

# Read leaf output arrivals
proc latest_leaf {leaves} {
  return [tcl::mathfunc::max {*}[lmap leaf $leaves {get_property [get_pins $leaf/X] arrival_max_rise}]]
}
proc leaf_range {} {
  set arrivals [lmap inst [get_cells clkbuf_leaf_*] {get_property [get_pins [get_full_name $inst]/X] arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Put a delay cell ahead of a buffer
proc add_delay {inst master number} {
  set cell [odb::dbInst_create $::clock_block [[ord::get_db] findMaster $master] "clkbuf_delay_${number}_clk"]
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $::clock_block "clknet_delay_$number"]
  $net setSigType CLOCK
  [$cell findITerm A] connect [[$inst findITerm A] getNet]
  [$cell findITerm X] connect $net
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $net
}

# Slow the early subtrees, trunks first and leaves last
# A cell ahead of a buffer slows its subtree without raising the subtree's
# slew, as a weaker buffer would. Each buffer gets the longest chain that
# keeps its latest leaf balance_margin ahead of the tree's latest. The steps
# are the cells' delays at ss_100C_1v60 ahead of a clkbuf_16 after a net at
# 0.48 ns of slew, times the SDC's late derate of 1.05. The leaves go twice,
# since a delayed leaf lightens its tap's net and so brings its neighbours
# earlier.
set balance_margin 0.06
set steps {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.980
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.638
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.549
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.475
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.414
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.379
  sky130_fd_sc_hd__clkbuf_4 0.273
  sky130_fd_sc_hd__clkbuf_2 0.245
}
set_propagated_clock [all_clocks]
set delay_index 0
foreach level {trunk branch tap trunk branch tap leaf leaf} {
  estimate_parasitics -placement
  lassign [leaf_range] earliest latest
  puts [format "clock tree: leaf outputs %.3f to %.3f ns before the %s buffers are balanced" $earliest $latest $level]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_${level}_*" [$inst getName]]} {
      continue
    }
    set lead [expr {$latest - $balance_margin - [latest_leaf [leaves_below $inst]]}]
    set chain {}
    foreach {master step} $steps {
      while {$step <= $lead} {
        lappend chain $master
        set lead [expr {$lead - $step}]
      }
    }
    if {[llength $chain]} {
      lappend chains $inst $chain
    }
  }
  foreach {inst chain} $chains {
    foreach master $chain {
      add_delay $inst $master $delay_index
      incr delay_index
    }
  }
  puts "clock tree: [expr {[llength $chains] / 2}] $level buffers delayed"
}

# Legalize the delay cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
lassign [leaf_range] earliest latest
puts [format "clock tree: leaf outputs %.3f to %.3f ns, %d delay cells" $earliest $latest $delay_index]
