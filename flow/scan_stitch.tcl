# Scan stitching, clock gates and clock root

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count $::env(RSD_CORE_CHAINS)
set band_height [expr {int($::env(RSD_SCAN_BAND) * $dbu)}]

# Find the driver of a net, as an instance terminal or a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# Trace a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [$driver getName]
    }
    if {$kind ne "inst"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {clkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Collect the scan flops of each clock
set flops [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?dfx} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set clock_net [[$clock_pin getNet] getName]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_pin]
  }
  set root [dict get $roots $clock_net]
  if {$root ni {clk pclk}} {
    utl::error FLW 930 "scan: [$inst getName] is clocked from '$root'"
  }
  dict lappend flops $root $inst
}

# Keep each synchronizer's two stages together, first stage ahead, so that the
# first stage feeds only its second stage
set followers [dict create]
foreach root [dict keys $flops] {
  foreach inst [dict get $flops $root] {
    set name [$inst getName]
    if {[regexp {^(.*/u_[a-z_]*sync)/stage1} $name -> prefix]} {
      set second {}
      foreach other [dict get $flops $root] {
        if {[string match "$prefix/data_out*" [$other getName]]} {
          set second $other
        }
      }
      if {$second eq {}} {
        utl::error FLW 931 "scan: no second stage for $name"
      }
      dict set followers $second $inst
    }
  }
}

# Order flops along horizontal bands, alternating direction
proc serpentine {insts band_height followers} {
  set first_stages [dict values $followers]
  set keyed {}
  foreach inst $insts {
    if {$inst in $first_stages} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    if {[dict exists $followers $inst]} {
      lappend ordered [list [dict get $followers $inst] $inst]
    } else {
      lappend ordered [list $inst]
    }
  }
  return $ordered
}

# Cut an ordered list into chains of nearly equal length
proc cut_chains {ordered count} {
  set total 0
  foreach element $ordered {
    incr total [llength $element]
  }
  set chains {}
  set chain {}
  set done 0
  set index 1
  foreach element $ordered {
    lappend chain {*}$element
    incr done [llength $element]
    if {$index < $count && $done >= round(double($total) * $index / $count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

# Return the net on a pin, making one if it has none
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Add a buffer driving a port or driven by one, beside the pin
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
proc port_buffer {block master bterm} {
  set name [$bterm getName]
  set clean [string map {[ _ ] {}} $name]
  set inst [odb::dbInst_create $block $master "port_buffer_$clean"]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "port_net_$clean"]
  set outer [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $outer
    [$inst findITerm X] connect $inner
  } else {
    foreach iterm [$outer getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[regexp {conb} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    [$inst findITerm X] connect $outer
    [$inst findITerm A] connect $inner
  }
  return $inner
}

# Buffer the test inputs
set scan_enable [port_buffer $block $buffer_master [$block findBTerm scan_en]]
set test_mode [$block findBTerm test_mode]
if {[llength [[$test_mode getNet] getITerms]] > 1} {
  port_buffer $block $buffer_master $test_mode
}

# Stitch the core chains on clk and the last chain on pclk
set chains [cut_chains [serpentine [dict get $flops clk] $band_height $followers] $chain_count]
lappend chains {*}[cut_chains [serpentine [dict get $flops pclk] $band_height $followers] 1]
set number 0
foreach chain $chains {
  set previous [port_buffer $block $buffer_master [$block findBTerm "scan_in\[$number\]"]]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [pin_net $block [$inst findITerm Q] "scan_chain_${number}_[$inst getId]"]
  }
  set output [port_buffer $block $buffer_master [$block findBTerm "scan_out\[$number\]"]]
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  odb::dbNet_destroy $output
  puts "scan: chain $number, [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr number
}

# Check that every scan flop has both scan pins joined
set open 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?dfx} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 932 "scan: $open scan pins left open"
}

# Move the unit clock gates beside the clock pin, ahead of the macro channels
set clock_box [[$block findBTerm clk] getBBox]
set gate_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set gate_y [expr {[$core yMin] + int($::env(RSD_GATE_OFFSET) * $dbu)}]
set root_master [[ord::get_db] findMaster $::env(RSD_CLOCK_ROOT_CELL)]
set offset 0
foreach inst [$block getInsts] {
  if {![regexp {clkp} [[$inst getMaster] getName]]} {
    continue
  }
  $inst setLocation [expr {$gate_x + $offset}] $gate_y
  puts "scan: clock gate [$inst getName] beside the clock pin"

  # Give each gate a strong buffer for the trunk to its branch, which the
  # gate's own output stage drives with a 1 ns edge
  set gated [[$inst findITerm GCLK] getNet]
  set trunk [odb::dbInst_create $block $root_master "[$inst getName]_trunk_buffer"]
  $trunk setLocation [expr {$gate_x + $offset}] [expr {$gate_y + int(6 * $dbu)}]
  $trunk setPlacementStatus PLACED
  set gate_output [odb::dbNet_create $block "[$gated getName]_gate_output"]
  $gate_output setSigType CLOCK
  [$inst findITerm GCLK] disconnect
  [$inst findITerm GCLK] connect $gate_output
  [$trunk findITerm A] connect $gate_output
  [$trunk findITerm X] connect $gated
  incr offset [expr {int(12 * $dbu)}]
}

# Drive the clock from a root buffer at its pin, so that the port's driver
# sees one short net rather than the wire to the tree's first branch
set root_buffer [odb::dbInst_create $block $root_master clock_root_buffer]
$root_buffer setLocation $gate_x [$core yMin]
$root_buffer setPlacementStatus PLACED
set clock_port_net [[$block findBTerm clk] getNet]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$clock_port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $clock_port_net
[$root_buffer findITerm X] connect $root_net

# Buffer the new nets and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
