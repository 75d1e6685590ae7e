# SRAM placement and channel blockages
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs by master and number them by their generate index
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set indices [regexp -all -inline {\\?\[(\d+)\\?\]} [$inst getName]]
  if {![llength $indices]} {
    utl::error FLW 910 "macros: no index in the name [$inst getName]"
  }
  set index [lindex $indices end]
  if {[dict exists $srams $index]} {
    utl::error FLW 911 "macros: index $index on both [[dict get $srams $index] getName] and [$inst getName]"
  }
  dict set srams $index $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 912 "macros: expected SRAMs 0 to 7, found [lsort -integer [dict keys $srams]]"
}
set master [[dict get $srams 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Rows south to north: macros, orientation and the channel below each row
set rows {
  {{0 1 2} R0 write_s}
  {{3 4 5} MX read_a}
  {{6 7} R0 write_b}
}
# Channel heights from the global route of run r06, in which the read channel
# between rows 0 and 1 ran at 93% and the channel above row 1 at 83% of their
# tracks and both overflowed
set channel_height [dict create write_s 100 read_a 170 write_b 200 read_c 80]
set west_zone $::env(RSD_WEST_ZONE)
set macro_gap $::env(RSD_MACRO_GAP)
lassign $::env(RSD_MACRO_HALO) halo_x halo_y
set site_width 0.46
set grid_pitch 6.9
set grid_offset 0.8

# Rows under 14 um get no taps: such a gap to the core edge is closed instead
proc flush {low high edge_low edge_high halo} {
  if {$low - $edge_low - $halo < 14 && $low > $edge_low} {
    set shift [expr {$edge_low - $low}]
    return [list [expr {$low + $shift}] [expr {$high + $shift}]]
  }
  if {$edge_high - $high - $halo < 14 && $high < $edge_high} {
    set shift [expr {$edge_high - $high}]
    return [list [expr {$low + $shift}] [expr {$high + $shift}]]
  }
  return [list $low $high]
}

# Place each row with its top edges 0.8 um above the 6.9 um routing grid
set row_bottom $core_bottom
set row_tops {}
set row_bottoms {}
foreach row $rows {
  lassign $row members orient channel
  set wanted [expr {$row_bottom + [dict get $channel_height $channel] + $macro_height}]
  set top [expr {round(($wanted - $grid_offset) / $grid_pitch) * $grid_pitch + $grid_offset}]
  lassign [flush [expr {$top - $macro_height}] $top $core_bottom $core_top $halo_y] bottom top
  set column 0
  foreach index $members {
    set left [expr {$core_left + $west_zone + $column * ($macro_width + $macro_gap)}]
    set left [expr {$core_left + round(($left - $core_left) / $site_width) * $site_width}]
    lassign [flush $left [expr {$left + $macro_width}] $core_left $core_right $halo_x] left right
    if {$right + $halo_x > $core_right || $top + $halo_y > $core_top} {
      utl::error FLW 913 "macros: SRAM $index at ($left, $bottom) leaves the core"
    }
    set inst [dict get $srams $index]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient -exact
    set box [$inst getBBox]
    puts [format "macros: SRAM %d %-3s at (%.2f, %.2f) to (%.2f, %.2f), top %.2f mod %.1f = %.2f  %s" \
      $index $orient [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
      $top $grid_pitch [expr {fmod($top, $grid_pitch)}] [$inst getName]]
    incr column
  }
  lappend row_bottoms $bottom
  lappend row_tops $top
  set row_bottom $top
}
set read_c_top [expr {[lindex $row_tops 2] + [dict get $channel_height read_c]}]
puts [format "macros: north strip %.1f um" [expr {$core_top - $read_c_top}]]

# Keep logic out of the channels but for a band at each macro edge, where
# the wrappers' registers sit at the pins
set band $::env(RSD_PIN_BAND)
set row_left [expr {$core_left + $west_zone - $halo_x}]
set row_right [expr {$core_left + $west_zone + 3 * $macro_width + 2 * $macro_gap + $halo_x}]
set short_right [expr {$core_left + $west_zone + 2 * $macro_width + $macro_gap + $halo_x}]
set channels [list \
  write_s $row_left $core_bottom $row_right [expr {[lindex $row_bottoms 0] - $halo_y - $band}] \
  read_a $row_left [expr {[lindex $row_tops 0] + $halo_y + $band}] $row_right [expr {[lindex $row_bottoms 1] - $halo_y - $band}] \
  write_b $row_left [expr {[lindex $row_tops 1] + $halo_y + $band}] $row_right [expr {[lindex $row_bottoms 2] - $halo_y - $band}] \
  read_c $row_left [expr {[lindex $row_tops 2] + $halo_y + $band}] $short_right $read_c_top]
foreach {name x1 y1 x2 y2} $channels {
  if {$y2 - $y1 < 1} {
    puts "macros: channel $name has no room beyond its pin bands"
    continue
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  puts [format "macros: soft blockage %-7s (%.1f, %.1f) to (%.1f, %.1f)" $name $x1 $y1 $x2 $y2]
}

# Keep logic out of the gaps between the macros of a row as well, but for a
# band at each macro's side pins. In run r07 the placer filled these gaps with
# the buffer's multiplexers and the lanes' logic, and their own local nets
# (1,101 of the 1,751 nets with upright wires in the gap between macros 3 and
# 4, and most of the lanes' nets in the gap between macros 4 and 5) ran the
# gaps over their tracks; the gaps are for the wires that cross the rows.
foreach row $rows row_bottom $row_bottoms row_top $row_tops {
  set members [lindex $row 0]
  set boxes {}
  foreach index $members {
    set box [[dict get $srams $index] getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
  set boxes [lsort -real -index 0 $boxes]
  for {set i 0} {$i + 1 < [llength $boxes]} {incr i} {
    set x1 [expr {[lindex $boxes $i 1] + $halo_x + $band}]
    set x2 [expr {[lindex $boxes [expr {$i + 1}] 0] - $halo_x - $band}]
    set y1 [expr {max($core_bottom, $row_bottom - $halo_y - $band)}]
    set y2 [expr {min($core_top, $row_top + $halo_y + $band)}]
    if {$x2 - $x1 < 1} {
      utl::error FLW 914 "macros: no room for a gap blockage between SRAMs [lrange $members $i [expr {$i + 1}]]"
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    puts [format "macros: soft blockage gap %d-%d (%.1f, %.1f) to (%.1f, %.1f)" \
      [lindex $members $i] [lindex $members [expr {$i + 1}]] $x1 $y1 $x2 $y2]
  }
}
