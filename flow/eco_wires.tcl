# Post-route repair checks

# Return the nets whose wire the detailed router reads as a diagonal segment.
# Its reader ends a straight run at a turn only when the very next opcode is a
# plain point, so a turn into a point with an extension, or into a point
# after an iterm or a rule, joins two segments into one diagonal and stops the
# router with DRT-1010. This walk follows that reader opcode by opcode.
proc eco_diagonal_nets {block {limit 5}} {
  set decoder [odb::dbWireDecoder]
  set point $odb::dbWireDecoder_POINT
  set extended $odb::dbWireDecoder_POINT_EXT
  set via $odb::dbWireDecoder_VIA
  set tech_via $odb::dbWireDecoder_TECH_VIA
  set end $odb::dbWireDecoder_END_DECODE
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }

    # Decode the opcodes
    set codes {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $end} {
      if {$op == $point} {
        lappend codes [list point {*}[$decoder getPoint]]
      } elseif {$op == $extended} {
        lappend codes [list extended {*}[lrange [$decoder getPoint_ext] 0 1]]
      } elseif {$op <= 3} {
        lappend codes path
      } elseif {$op == $via || $op == $tech_via} {
        lappend codes via
      } else {
        lappend codes other
      }
    }
    lappend codes end

    # Walk the paths as the reader does
    set index 0
    set turned 0
    set next {-1 -1}
    set diagonal {}
    while {[lindex $codes $index] ne "end"} {
      set begin [expr {$turned ? $finish : {}}]
      set finish {}
      set turned 0
      while 1 {
        set code [lindex $codes $index]
        switch -- [lindex $code 0] {
          point - extended {
            if {$begin eq ""} {
              set begin [lrange $code 1 2]
            } else {
              set finish [lrange $code 1 2]
            }
          }
          via {
            if {$begin eq ""} {
              set begin $next
            }
          }
        }
        incr index
        set ahead [lindex $codes $index]
        if {$finish ne "" && [lindex $ahead 0] eq "point"} {
          set turned [expr {([lindex $begin 0] == [lindex $finish 0]) != ([lindex $finish 0] == [lindex $ahead 1])}]
        }
        if {[lindex $ahead 0] in {path via end} || $turned} {
          set next [expr {$finish ne "" ? $finish : $begin}]
          break
        }
      }
      if {$finish ne "" && [lindex $begin 0] != [lindex $finish 0] && [lindex $begin 1] != [lindex $finish 1]} {
        set diagonal [concat $begin $finish]
      }
    }
    if {$diagonal ne ""} {
      if {[llength $found] < $limit} {
        puts "eco: diagonal segment ($diagonal) on [$net getName]"
      }
      lappend found $net
    }
  }
  return $found
}

# Return the check and pin of each violator line of a limit report
# A violator line that cannot be read stops the stage.
proc eco_limit_pins {report} {
  set pins {}
  set check {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> name]} {
      set check $name
    }
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trimright $line] -> name]} {
      close $handle
      error "eco: unreadable line in $report: $line"
    }
    if {$check eq ""} {
      close $handle
      error "eco: violator line before any check in $report: $line"
    }
    lappend pins [list $check $name]
  }
  close $handle
  return $pins
}

# Return the faults of a repaired database against its input
# Each state holds the worst slacks by corner and the count of data nets over
# their limits. A routing fault, any net left over its antenna ratio (whatever
# the input held), a slack below both zero and the input's, or more data nets
# over their limits than before is a fault. The input's antenna count must be
# known, so that the log can give it. Only the slacks named in slack_keys are
# judged (all four unless given).
proc eco_faults {input output violations antennas {slack_keys {setup_slow setup_fast hold_slow hold_fast}}} {
  set faults {}
  if {![string is integer -strict $violations] || $violations > 0} {
    lappend faults "router violations: $violations"
  }
  if {![dict exists $input antennas]} {
    lappend faults "no antenna count of the input"
  } elseif {![string is integer -strict $antennas] || $antennas > 0} {
    lappend faults "antenna violations: $antennas, [dict get $input antennas] before"
  }
  foreach key $slack_keys {
    set limit [expr {min(0.0, [dict get $input $key])}]
    if {[dict get $output $key] < $limit} {
      lappend faults "$key slack [format %.3f [dict get $output $key]] ns, below [format %.3f $limit] ns"
    }
  }
  if {[dict get $output data_nets] > [dict get $input data_nets]} {
    lappend faults "[dict get $output data_nets] data nets over their limits, [dict get $input data_nets] before"
  }
  return $faults
}
