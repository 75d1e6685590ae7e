# Hand-off check: abstract and Liberty against the database
set folder $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Count the instances and the signal ports
set total 0
set supply_only 0
foreach inst [$block getInsts] {
  incr total
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    incr supply_only
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
puts "CHECK instances $total"
puts "CHECK without_signal_pins $supply_only"
puts "CHECK ports $ports"
set die [$block getDieArea]
set micron [$block getDefUnits]
puts "CHECK die_um [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]"

# Read the abstract back
read_lef -library $folder/rsd.lef
set master [[ord::get_db] findMaster rsd]
if {$master eq "NULL"} {
  puts "CHECK lef_master missing"
} else {
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend pins [$mterm getName]
    }
  }
  puts "CHECK lef_master [$master getType] [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]"
  puts "CHECK lef_pins [lsort $pins]"
  puts "CHECK lef_supplies [lsort $supplies]"
}

# Read each Liberty back
foreach corner $::env(HANDOFF_CORNERS) {
  if {[catch {read_liberty $folder/rsd_$corner.lib} message]} {
    puts "CHECK liberty_error $corner [string map {\n { }} $message]"
    continue
  }
  set cell [get_lib_cells -quiet rsd_$corner/rsd]
  if {$cell eq ""} {
    puts "CHECK liberty_cell $corner missing"
    continue
  }
  set names {}
  foreach pin [get_lib_pins -quiet rsd_$corner/rsd/*] {
    lappend names [get_full_name $pin]
  }
  puts "CHECK liberty_pins $corner [lsort $names]"
}
