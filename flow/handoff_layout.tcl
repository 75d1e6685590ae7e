# Layout views of the routed block
read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)
set block [ord::get_db_block]

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/rsd.lef
puts "handoff: wrote $out/rsd.lef"

# Find the masters without signal pins
# The netlist without supplies leaves out fill, decap and taps. It keeps the
# antenna diodes, unlike the flow's own 6_final.v, because the SPEF names
# them and their pin capacitance counts in timing. The netlist with supplies
# keeps every instance, for LVS and power-aware use.
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend supply_only [$master getName]
    }
  }
}

# Write both netlists
write_verilog -remove_cells $supply_only $out/rsd.v
write_verilog -include_pwr_gnd $out/rsd_power.v
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $supply_only} {
    incr removed
  }
}
set total [llength [$block getInsts]]
puts "handoff: wrote $out/rsd.v ([expr {$total - $removed}] instances) and $out/rsd_power.v ($total instances)"

# Sort the pins by edge
# Each edge is listed in the order of its pins along it: west and east from
# south to north, south and north from west to east.
set micron [$block getDefUnits]
set die [$block getDieArea]
set left [$die xMin]
set bottom [$die yMin]
set right [$die xMax]
set top [$die yMax]
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend supplies "[$bterm getName] [[$box getTechLayer] getName]" [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= $left} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= $right} {
        set edge east
        set along $y
      } elseif {[$box yMin] <= $bottom} {
        set edge south
        set along $x
      } elseif {[$box yMax] >= $top} {
        set edge north
        set along $x
      } else {
        set edge inside
        set along $x
      }
      lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y [$bterm getIoType]]
    }
  }
}

# Write the pin order
set stream [open $out/rsd_pins.txt w]
puts $stream [format "%-6s %5s  %-28s %-6s %-6s %10s %10s" edge order pin layer dir x_um y_um]
set counts {}
foreach edge {west north east south inside} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y direction
    incr order
    puts $stream [format "%-6s %5d  %-28s %-6s %-6s %10.3f %10.3f" $edge $order $name $layer [string tolower $direction] \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  dict set counts $edge $order
}

# List the supply straps
foreach key [lsort [dict keys $supplies]] {
  set centres [lsort -integer [dict get $supplies $key]]
  puts $stream [format "supply %s: %d shapes, centres from y = %.3f to %.3f um" $key [llength $centres] \
    [expr {double([lindex $centres 0]) / $micron}] [expr {double([lindex $centres end]) / $micron}]]
}
close $stream
puts "handoff: wrote $out/rsd_pins.txt, pins by edge: $counts"
