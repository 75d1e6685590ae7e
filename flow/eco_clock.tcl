# Post-route clock repair

# Return the worst slew over the pins of a database net, at the slow corner
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Return the clock nets over a slew, worst first
proc clock_slow_nets {target} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set slew [clock_net_slew $net]
    if {$slew > $target} {
      lappend found [list $net $slew]
    }
  }
  return [lmap item [lsort -real -decreasing -index 1 $found] {lindex $item 0}]
}

# Return the driving instance terminal of a database net
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the centre of an instance terminal in dbu
proc clock_iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build the routed wire of a net as a graph of points in dbu
# The router writes each segment as a path of its own, and a segment can end
# on another one's side or beside a via, off any point of the other, so ends
# within 2 um are joined and a segment is split where another ends on it.
proc clock_wire_graph {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= 3} {
      set previous {}
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      continue
    }
    if {$previous ne "" && $previous ne $point} {
      lappend segments [concat $previous $point]
    }
    set previous $point
  }

  # Join the ends that lie within 2 um of each other
  set tolerance [expr {2 * $::clock_units}]
  set ends {}
  foreach segment $segments {
    lappend ends [lrange $segment 0 1] [lrange $segment 2 3]
  }
  set ends [lsort -unique $ends]
  set owner [dict create]
  foreach end $ends {
    lassign $end x y
    set key [join $end ,]
    set root $key
    foreach other [dict keys $owner] {
      lassign [split $other ,] ox oy
      if {abs($ox - $x) + abs($oy - $y) <= $tolerance} {
        set root [dict get $owner $other]
        break
      }
    }
    dict set owner $key $root
  }

  # Split each segment at the ends that lie on it
  set graph [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set stops [list [list 0 [dict get $owner $x0,$y0]] [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [dict get $owner $x1,$y1]]]
    foreach end $ends {
      lassign $end x y
      if {$x0 == $x1 && abs($x - $x0) <= $tolerance && $y > min($y0, $y1) && $y < max($y0, $y1)} {
        lappend stops [list [expr {abs($y - $y0)}] [dict get $owner $x,$y]]
      } elseif {$y0 == $y1 && abs($y - $y0) <= $tolerance && $x > min($x0, $x1) && $x < max($x0, $x1)} {
        lappend stops [list [expr {abs($x - $x0)}] [dict get $owner $x,$y]]
      }
    }
    set stops [lsort -real -index 0 $stops]
    for {set index 1} {$index < [llength $stops]} {incr index} {
      lassign [lindex $stops $index-1] start from
      lassign [lindex $stops $index] finish to
      foreach key [list $from $to] {
        if {![dict exists $graph $key]} {
          dict set graph $key {}
        }
      }
      if {$from ne $to} {
        dict lappend graph $from $to [expr {$finish - $start}]
        dict lappend graph $to $from [expr {$finish - $start}]
      }
    }
  }

  # Bridge any part left apart to the nearest point of the rest
  # Via stacks can step further than the tolerance (run r13: 1.5 um on a
  # branch net of the buffer clock).
  set keys [dict keys $graph]
  set reached [dict create [lindex $keys 0] 1]
  set stack [list [lindex $keys 0]]
  while 1 {
    while {[llength $stack] > 0} {
      set node [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach {next length} [dict get $graph $node] {
        if {![dict exists $reached $next]} {
          dict set reached $next 1
          lappend stack $next
        }
      }
    }
    if {[dict size $reached] == [llength $keys]} {
      break
    }
    set best {}
    foreach key $keys {
      if {[dict exists $reached $key]} {
        continue
      }
      lassign [split $key ,] x y
      foreach other [dict keys $reached] {
        lassign [split $other ,] ox oy
        set length [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $length < [lindex $best 2]} {
          set best [list $key $other $length]
        }
      }
    }
    lassign $best key other length
    dict lappend graph $key $other $length
    dict lappend graph $other $key $length
    dict set reached $key 1
    lappend stack $key
  }
  return $graph
}

# Return the graph point nearest to a point in dbu
proc clock_nearest {graph point} {
  lassign $point x y
  set best {}
  set best_distance {}
  foreach key [dict keys $graph] {
    lassign [split $key ,] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

# Test a point in dbu against the macros
proc clock_placeable {x y} {
  foreach box $::clock_keep_out {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  return 1
}

# Find a point along a net's route that splits its wire in two halves
# Returns the point in dbu and the load terminals beyond it. The point is
# moved along the route, in steps of 5 um, to the nearest place off the
# macros. The legalizer then moves the buffer out of a macro's halo.
proc clock_route_split {net} {
  set graph [clock_wire_graph $net]
  set root [clock_nearest $graph [clock_iterm_point [clock_net_driver $net]]]

  # Order the points by distance along the route from the driver
  set distance [dict create $root 0]
  set parent [dict create $root {}]
  set open [list $root]
  set order {}
  while {[llength $open] > 0} {
    set best 0
    for {set index 1} {$index < [llength $open]} {incr index} {
      if {[dict get $distance [lindex $open $index]] < [dict get $distance [lindex $open $best]]} {
        set best $index
      }
    }
    set node [lindex $open $best]
    set open [lreplace $open $best $best]
    lappend order $node
    foreach {next length} [dict get $graph $node] {
      set through [expr {[dict get $distance $node] + $length}]
      if {[dict exists $distance $next]} {
        if {$next in $order || $through >= [dict get $distance $next]} {
          continue
        }
      } else {
        lappend open $next
      }
      dict set distance $next $through
      dict set parent $next $node
    }
  }

  # Sum the wire beyond each point
  set beyond [dict create]
  foreach node $order {
    dict set beyond $node 0
  }
  foreach node [lreverse $order] {
    set up [dict get $parent $node]
    if {$up ne ""} {
      dict set beyond $up [expr {[dict get $beyond $up] + [dict get $beyond $node] + [dict get $distance $node] - [dict get $distance $up]}]
    }
  }
  set half [expr {[dict get $beyond $root] / 2.0}]

  # Follow the heaviest branch down to the first point with less than half
  # the wire beyond it
  set path [list $root]
  set node $root
  while 1 {
    set heaviest {}
    foreach {next length} [dict get $graph $node] {
      if {[dict get $parent $next] ne $node} {
        continue
      }
      set weight [expr {[dict get $beyond $next] + $length}]
      if {$heaviest eq "" || $weight > $heaviest_weight} {
        set heaviest $next
        set heaviest_weight $weight
      }
    }
    if {$heaviest eq ""} {
      break
    }
    lappend path $heaviest
    set node $heaviest
    if {[dict get $beyond $node] < $half} {
      break
    }
  }

  # Place the point on the last segment where half the wire lies beyond it
  lassign [split [lindex $path end-1] ,] x0 y0
  lassign [split [lindex $path end] ,] x1 y1
  set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set fraction [expr {$segment > 0 ? min(1.0, max(0.0, ($half - [dict get $beyond $node]) / double($segment))) : 0.0}]
  set target [expr {[dict get $distance $node] - $fraction * $segment}]

  # Walk the path in steps to the nearest placeable point
  set points {}
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [split [lindex $path $index-1] ,] xa ya
    lassign [split [lindex $path $index] ,] xb yb
    set start [dict get $distance [lindex $path $index-1]]
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    set step [expr {5 * $::clock_units}]
    for {set along 0} {$along <= $length} {incr along $step} {
      set share [expr {$length > 0 ? double($along) / $length : 0.0}]
      lappend points [list [expr {abs($start + $along - $target)}] \
        [expr {round($xa + $share * ($xb - $xa))}] [expr {round($ya + $share * ($yb - $ya))}] $index]
    }
  }
  set chosen {}
  foreach point [lsort -real -index 0 $points] {
    lassign $point offset x y index
    if {[clock_placeable $x $y]} {
      set chosen $point
      break
    }
  }
  if {$chosen eq ""} {
    return {}
  }
  lassign $chosen offset x y index

  # Take the loads beyond the segment that holds the point
  set below [lindex $path $index]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set node [clock_nearest $graph [clock_iterm_point $iterm]]
    while {$node ne "" && $node ne $below} {
      set node [dict get $parent $node]
    }
    if {$node eq $below} {
      lappend loads $iterm
    }
  }
  return [list $x $y $loads]
}

# Return the clock pins of the registers on a clock, macros aside, by name
proc clock_register_pins {clock} {
  set pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return $pins
}

# Return the clock pins of the registers on port paths, as sign-off takes
# them: the endpoints of paths from every input but the clocks, and the
# startpoints of paths to every output
proc clock_port_pins {register_pins} {
  set ports [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]]] {
      if {[dict exists $register_pins [get_full_name $pin]]} {
        dict set ports [get_full_name $pin] $pin
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[dict exists $register_pins [get_full_name $pin]]} {
      dict set ports [get_full_name $pin] $pin
    }
  }
  return $ports
}

# Return the mean late arrival of a set of clock pins at the slow corner
proc clock_mean_arrival {pins} {
  set total 0.0
  dict for {name pin} $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [dict size $pins]}]
}

# Report the tree: insertion delay, port registers against the mean, and
# the clock nets over the slew target and the limit
proc clock_state {label} {
  set pins [clock_register_pins clk]
  set arrivals [lmap pin [dict values $pins] {get_property $pin arrival_max_rise}]
  set mean [clock_mean_arrival $pins]
  set offsets [lmap pin [dict values $::clock_ports] {expr {[get_property $pin arrival_max_rise] - $mean}}]
  set state [dict create \
    insertion [tcl::mathfunc::max {*}$arrivals] \
    earliest [tcl::mathfunc::min {*}$arrivals] \
    mean $mean \
    port_early [tcl::mathfunc::min {*}$offsets] \
    port_late [tcl::mathfunc::max {*}$offsets] \
    port_over [llength [lmap offset $offsets {if {abs($offset) <= $::clock_skew_target} continue; set offset}]] \
    nets_over_target [llength [clock_slow_nets $::clock_slew_target]] \
    nets_over_limit [llength [clock_slow_nets $::clock_slew_limit]]]
  puts "eco clock: $label: insertion delay [format %.3f [dict get $state insertion]] ns,\
    earliest [format %.3f [dict get $state earliest]] ns, mean [format %.3f $mean] ns,\
    port registers [format %+.3f [dict get $state port_early]] to [format %+.3f [dict get $state port_late]] ns\
    from the mean ([dict get $state port_over] beyond [format %.2f $::clock_skew_target] ns),\
    clock nets over [format %.3f $::clock_slew_target] ns slew: [dict get $state nets_over_target],\
    over [format %.2f $::clock_slew_limit] ns: [dict get $state nets_over_limit]"
  return $state
}

# Report by name the clock nets over a slew, with their worst pin slew
proc clock_report_slow_nets {label target} {
  foreach net [clock_slow_nets $target] {
    puts "eco clock: $label: [$net getName] at [format %.4f [clock_net_slew $net]] ns, over [format %.4f $target] ns"
  }
}

# Return the faults of the repaired tree against the input's
proc clock_faults {input output} {
  set faults {}
  foreach key {insertion nets_over_limit port_over} {
    if {![dict exists $input $key] || ![dict exists $output $key]} {
      lappend faults "no clock figure $key"
    } elseif {[dict get $output $key] > [dict get $input $key] + ($key eq "insertion" ? 0.005 : 0)} {
      lappend faults "clock $key [dict get $output $key], [dict get $input $key] before"
    }
  }
  return $faults
}

# Give each clock net over the slew target a larger driver
# Each size is tried on the extracted load, since the pins stay the same.
proc clock_resize_drivers {} {
  set sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  set resized 0
  foreach net [clock_slow_nets $::clock_slew_target] {
    set driver [clock_net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set original [[$inst getMaster] getName]
    set position [lsearch -exact $sizes $original]
    if {$position < 0 || $position == [llength $sizes] - 1} {
      continue
    }
    set before [clock_net_slew $net]
    foreach master [lrange $sizes $position+1 end] {
      replace_cell [get_cells [$inst getName]] $master
      if {[clock_net_slew $net] <= $::clock_slew_target} {
        break
      }
    }
    puts "eco clock: [$net getName]: [$inst getName] from $original to $master,\
      slew [format %.3f $before] to [format %.3f [clock_net_slew $net]] ns"
    incr resized
  }
  return $resized
}

# Buffer each clock net over the buffering bound whose driver is the largest
# clock buffer, halfway along its route
# Such a buffer adds 0.3 to 0.4 ns to every sink below it. With the 10%
# margin it went onto branch_column_2 as well (0.710 ns), and the column path
# from g_lane[3].u_lane/evaluated then missed setup by 0.44 ns on run r13's
# database, so the bound lies 3% under the limit (::clock_buffer_slew, set by
# the stage). The antenna rounds that follow add diodes and reroute nets: on
# run r14 the buffer clock's branch 4 read 0.736 ns here and 0.7504 ns at
# sign-off (+2.0%), the block's only slew miss.
proc clock_buffer_nets {} {
  set index 0
  foreach net [clock_slow_nets $::clock_buffer_slew] {
    set name [$net getName]
    set driver [clock_net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      puts "eco clock: $name has no routed wire, left alone"
      continue
    }
    set split [clock_route_split $net]
    if {$split eq "" || [llength [lindex $split 2]] == 0} {
      puts "eco clock: $name has no placeable point along its route, left alone"
      continue
    }
    lassign $split x y loads
    set before [clock_net_slew $net]
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set location [list [expr {$x / double($::clock_units)}] [expr {$y / double($::clock_units)}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $name] -load_pins $pins -location $location \
      -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
    [[lindex $loads 0] getNet] setSigType CLOCK
    puts "eco clock: $name: clkbuf_16 at ([format %.1f [lindex $location 0]], [format %.1f [lindex $location 1]]) um\
      driving [llength $pins] of its loads, slew [format %.3f $before] ns before"
    incr index
  }
  return $index
}

# Write a corner's parasitics without the listed nets
# Each pair of moves names a clock buffer and the delay cell that took its
# input pin. The pin's nodes pass to the delay cell under a new entry of the
# name map, so that the driving net keeps its extracted values.
proc clock_spef_without {source nets target {moves {}}} {
  set skip [dict create]
  foreach name $nets {
    dict set skip $name 1
  }
  set input [open $source]
  set output [open $target w]
  set names [dict create]
  set indices [dict create]
  set last 0
  set renames {}
  set mapped [expr {[dict size $moves] == 0}]
  set copy 1
  while {[gets $input line] >= 0} {
    if {[string match {\*[0-9]* *} $line]} {
      set space [string first " " $line]
      set index [string range $line 0 $space-1]
      dict set names $index [string range $line $space+1 end]
      dict set indices [string range $line $space+1 end] $index
      set last [expr {max($last, [string range $index 1 end])}]
    } elseif {!$mapped && $last > 0 && [string match {\*[A-Z]*} $line]} {
      dict for {old new} $moves {
        if {[dict exists $indices $old]} {
          incr last
          puts $output "*$last $new"
          lappend renames " [dict get $indices $old]:A " " *$last:A "
        }
      }
      set mapped 1
    }
    if {[string match {\*D_NET *} $line]} {
      set index [lindex [split $line " "] 1]
      set copy [expr {![dict exists $names $index] || ![dict exists $skip [dict get $names $index]]}]
    }
    if {$copy} {
      if {[llength $renames] > 0} {
        set line [string map $renames $line]
      }
      puts $output $line
    }
    if {!$copy && [string match {\*END*} $line]} {
      set copy 1
    }
  }
  close $input
  close $output
  return [expr {[llength $renames] / 2}]
}

# Delay the port registers that the tree reaches early
# The early pins of each net get a cell of their own in front of them: a
# clkbuf_16 for a group, which adds about 0.27 ns with 15 registers at the
# slow corner, or for a single register the delay cell that brings it
# nearest to 0.1 ns before the mean. Single-load delays at ss_100C_1v60 on
# run r13's routed tree: clkbuf_2 0.158 ns, clkdlybuf4s15_1 0.321 ns,
# clkdlybuf4s25_1 0.463 ns, clkdlybuf4s50_1 0.811 ns. Each round times the
# new nets on their global-route estimates and takes the pins still early.
proc clock_delay_ports {} {
  set delays {
    sky130_fd_sc_hd__clkbuf_2 0.158
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.321
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.463
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.811
  }
  set index 0
  set register_pins [clock_register_pins clk]
  for {set round 1} {$round <= 3} {incr round} {
    set mean [clock_mean_arrival $register_pins]
    set groups [dict create]
    dict for {name pin} $::clock_ports {
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {$offset < -$::clock_skew_target} {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $offset]
      }
    }
    if {[dict size $groups] == 0} {
      break
    }
    dict for {net items} $groups {
      set pins [lmap item $items {lindex $item 0}]
      set earliest [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
      if {[llength $pins] > 1} {
        set master sky130_fd_sc_hd__clkbuf_16
      } else {
        set master {}
        foreach {candidate delay} $delays {
          if {$master eq "" || abs($earliest + $delay + 0.1) < abs($earliest + $best + 0.1)} {
            set master $candidate
            set best $delay
          }
        }
      }

      # Place the cell at the mean of its registers
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [clock_iterm_point [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]] px py
        set x [expr {$x + $px / double([llength $pins])}]
        set y [expr {$y + $py / double([llength $pins])}]
      }
      insert_buffer -buffer_cell $master -net [get_nets $net] -load_pins $pins \
        -location [list [expr {$x / $::clock_units}] [expr {$y / $::clock_units}]] \
        -buffer_name eco_skew_buffer_$index -net_name eco_skew_net_$index
      [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
      puts "eco clock: round $round: [llength $pins] port registers of $net, from [format %+.3f $earliest] ns, behind a [string map {sky130_fd_sc_hd__ {}} $master]"
      incr index
    }
  }
  return $index
}

# Return the delay cells whose steps fill a lead, longest first
proc clock_chain {steps lead} {
  set chain {}
  foreach {master step} $steps {
    while {$step <= $lead} {
      lappend chain $master
      set lead [expr {$lead - $step}]
    }
  }
  return $chain
}

# Return the latest late arrival over the sinks of a leaf, through any port
# delay cell below it
proc clock_leaf_latest {inst} {
  set latest {}
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [string match *diode* [[$load getMaster] getName]]} {
        continue
      }
      if {[string match *eco_skew_buffer_* [$load getName]]} {
        lappend nets [[$load findITerm X] getNet]
        continue
      }
      set arrival [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Slow the early subtrees
# A chain of delay cells goes ahead of each leaf whose latest sink leads the
# target (the tree's latest less ::clock_balance_offset) by more than
# ::clock_balance_margin plus the smallest step, and ahead of a tap whose
# leaves all do. Each chain fills the lead without passing the target, so the
# latest subtrees are never delayed. The steps were measured on run r18's
# routed extraction at ss_100C_1v60 with the late derate, one cell ahead of
# each of the 64 earliest leaves (median of eight). They are about 0.1 ns
# shorter than clock_trunk.tcl's placement figures, and a tap's step can be
# shorter still, so the stage runs this in rounds on the extraction. Returns
# the delay cells, adds to ::clock_moves the buffers whose input pin a delay
# cell took, and numbers the cells from ::clock_delay_cells.
proc clock_delay_subtrees {round} {
  set steps {
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.538
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.382
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.360
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.333
    sky130_fd_sc_hd__clkbuf_4 0.213
    sky130_fd_sc_hd__clkbuf_2 0.165
  }
  set block [ord::get_db_block]
  set arrivals [lmap pin [dict values [clock_register_pins clk]] {get_property $pin arrival_max_rise}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set target [expr {$latest - $::clock_balance_offset}]
  set margin [expr {$::clock_balance_margin + [lindex $steps end]}]
  puts "eco clock: subtrees round $round: latest sink [format %.3f $latest] ns, target [format %.3f $target] ns, margin [format %.3f $margin] ns"

  # Measure the leads of the leaves
  set leads [dict create]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk [$inst getName]]} {
      set leaf_latest [clock_leaf_latest $inst]
      if {$leaf_latest ne ""} {
        dict set leads [$inst getName] [expr {$target - $leaf_latest}]
      }
    }
  }

  # Delay the taps whose leaves are all early
  set chains {}
  set shifts [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_tap_*_clk [$inst getName]]} {
      continue
    }
    set leaves {}
    set early 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set load [[$iterm getInst] getName]
      if {![$iterm isInputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      if {![dict exists $leads $load] || [dict get $leads $load] <= $margin} {
        set early 0
        break
      }
      lappend leaves $load
    }
    if {!$early || [llength $leaves] == 0} {
      continue
    }
    set lead [tcl::mathfunc::min {*}[lmap leaf $leaves {dict get $leads $leaf}]]
    set chain [clock_chain $steps $lead]
    set shift 0.0
    foreach master $chain {
      set shift [expr {$shift + [dict get $steps $master]}]
    }
    foreach leaf $leaves {
      dict set shifts $leaf $shift
    }
    lappend chains $inst $chain $lead
  }

  # Delay the leaves still early
  dict for {name lead} $leads {
    if {[dict exists $shifts $name]} {
      set lead [expr {$lead - [dict get $shifts $name]}]
    }
    if {$lead > $margin} {
      lappend chains [$block findInst $name] [clock_chain $steps $lead] $lead
    }
  }

  # Insert each chain at its buffer, first cell nearest the driving net
  set number 0
  foreach {inst chain lead} $chains {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($::clock_units)}] [expr {$y / double($::clock_units)}]]
    foreach master $chain {
      set pin [get_pins $name/A]
      insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
        -buffer_name clkbuf_skew_delay_ -net_name clknet_skew_delay_
      [[$inst findITerm A] getNet] setSigType CLOCK

      # Rename the cell, since insert_buffer appends a number of its own
      set cell [[clock_net_driver [[$inst findITerm A] getNet]] getInst]
      $cell rename clkbuf_skew_delay_${::clock_delay_cells}_clk
      incr ::clock_delay_cells
      if {![dict exists $::clock_moves $name]} {
        dict set ::clock_moves $name [$cell getName]
      }
      incr number
    }
    puts "eco clock: subtrees round $round: $name [format %.3f $lead] ns ahead of the target, behind\
      [join [string map {sky130_fd_sc_hd__ {}} $chain] {, }]"
  }
  puts "eco clock: subtrees round $round: [expr {[llength $chains] / 3}] buffers delayed by $number cells"
  return $number
}

# Read the extraction again for every net whose pins are unchanged
# A net whose only change is a buffer's input pin taken by a delay cell keeps
# its extracted values under the delay cell's pin. Returns the changed nets.
proc clock_read_kept {block pins_before moves} {
  set taken [dict create]
  dict for {buffer cell} $moves {
    dict set taken $cell/A $buffer/A
  }
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    set pins [eco_net_pins $net]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set mapped [lsort [lmap pin $pins {expr {[dict exists $taken $pin] ? [dict get $taken $pin] : $pin}}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $mapped} {
      lappend changed $name
    }
  }
  foreach corner {slow fast} {
    clock_spef_without $::env(OBJECTS_DIR)/5_4_eco_before_$corner.spef $changed \
      $::env(OBJECTS_DIR)/5_4_eco_kept_$corner.spef $moves
  }
  eco_read_parasitics $::env(OBJECTS_DIR)/5_4_eco_kept
  return $changed
}
