# ECO netlist edits

# Move a pin to another net, and note both nets as touched
set touched [dict create]
set emptied [dict create]
proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: $inst_name or $net_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
    dict set ::emptied [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched $net_name 1
}

# Return the loads of a net other than antenna diodes
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

# Remove the gates that the patch left without a load
# Antenna diodes are not loads, so a net that has only diodes left goes with
# its diodes. Returns the count of removed cells.
proc eco_sweep {} {
  set block [ord::get_db_block]
  set removed 0
  set queue [dict keys $::emptied]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [eco_loads $net]]} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      continue
    }
    set outputs_used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [eco_loads [$iterm getNet]]]} {
        set outputs_used 1
      }
    }
    if {$outputs_used} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [set output [$iterm getNet]] ne "NULL"} {
        foreach diode [$output getITerms] {
          if {[string match *__diode* [[[$diode getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$diode getInst]
            incr removed
          }
        }
        dict unset ::touched [$output getName]
        odb::dbNet_destroy $output
      }
    }
    odb::dbInst_destroy $driver
    incr removed
    foreach input $inputs {
      dict set ::touched $input 1
      lappend queue $input
    }
  }
  return $removed
}
