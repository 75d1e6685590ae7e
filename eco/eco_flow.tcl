# ECO revision on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RSD_FLOW_DIR)/eco_wires.tcl
source $::env(RSD_ECO_DIR)/eco_edits.tcl
set stage_start [clock seconds]

# Print the minutes since the start
proc eco_step {label} {
  set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]
  puts "eco: [format %6.1f $minutes] min: $label"
}

# Read the libraries and the base's routed database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RSD_ECO_BASE)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# Record the placement of every cell before the patch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
eco_step "read [dict size $before] cells of the base"

# Apply the patch
global_route -start_incremental
source $::env(RSD_ECO_PATCH)
eco_step "applied $::env(RSD_ECO_PATCH)"

# Remove the gates that the patch left without a load
set removed [eco_sweep]
eco_step "removed $removed cells that the patch left without a load"

# Size the new cells for their wires
# The copied gates come from synthesis at their smallest drive, and some of
# them drive wires from a lane to the column control. The resizer cannot be
# used here, because it stops on this routed database (EST-0104 with
# parasitics estimated from placement, RSZ-3006 on nets with dont_touch
# loads), so each new cell takes the drive that the span of its output net
# asks for: 2 from 50 um, 4 from 150 um and 8 from 400 um.
proc eco_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
}
set sized 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set span 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set span [expr {max($span, [eco_span [$iterm getNet]])}]
    }
  }
  set drive [expr {$span >= 400 ? 8 : $span >= 150 ? 4 : $span >= 50 ? 2 : 0}]
  set name [[$inst getMaster] getName]
  while {$drive > 1 && [regexp {^(.*_)(\d+)$} $name -> stem size] && $size < $drive} {
    set master [[ord::get_db] findMaster $stem$drive]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr sized
      break
    }
    set drive [expr {$drive / 2}]
  }
}
eco_step "sized $sized new cells for their wires"

# Free the sites held for the ECO beside each new cell
# The holders (eco_room_*, see flow/eco_room.tcl) are FIRM, so the placer
# would push new cells past them. The nearest holders of each new cell are
# removed until they free its area.
set holders {}
foreach inst [$block getInsts] {
  if {[string match eco_room_* [$inst getName]]} {
    lappend holders $inst
  }
}
set freed 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![llength $holders]} {
    continue
  }
  lassign [$inst getLocation] x y
  set needed [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  while {$needed > 0 && [llength $holders]} {
    set nearest [lindex [lsort -integer -index 0 [lmap holder $holders {
      lassign [$holder getLocation] holder_x holder_y
      list [expr {abs($holder_x - $x) + abs($holder_y - $y)}] $holder
    }]] 0 1]
    set needed [expr {$needed - [[$nearest getMaster] getWidth] * [[$nearest getMaster] getHeight]}]
    set holders [lsearch -all -inline -not -exact $holders $nearest]
    odb::dbInst_destroy $nearest
    incr freed
  }
}
eco_step "removed $freed of the room holders"

# Legalize the new cells alone
# Every cell of the base is locked around the placer and placed again after
# it, so that only new cells move and the routing of other nets stays valid.
set locked {}
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr added
  }
}
source $::env(RSD_FLOW_DIR)/padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_step "legalized $added new cells"

# Unroute each net whose pins changed or whose cells are new
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [dict exists $touched [$net getName]]
  foreach iterm [$net getITerms] {
    if {![dict exists $before [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
eco_step "unrouted $unrouted nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
eco_step "routed the changed nets globally"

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
  set report $::env(REPORTS_DIR)/eco_drc_$label.rpt
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -or_seed $::env(OR_SEED) -verbose 1
  set count [eco_drc_count $report]
  eco_step "detailed route $label: $count violations"
  return $count
}
set violations [eco_detailed_route first]

# Count the antenna violations, which the repair stage repairs
# Diodes are left to the repair stage, which counts them against the cell
# limit. The sweep leaves gaps among the diode names, and repair_antennas
# crashed on them in this session on run r12's database (second round, in
# RepairAntennas::setDiodeLoc).
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
write_db $::env(RSD_ECO_OUTPUT)
eco_step "wrote $::env(RSD_ECO_OUTPUT): $added cells added, $removed removed,\
  $violations router violations, $antennas antenna violations"
if {$violations} {
  error "eco: routing is not clean"
}
