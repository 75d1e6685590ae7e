# Core outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find the row site
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
if {$site eq ""} {
  utl::error FLW 901 "core_area: site $::env(PLACE_SITE) not found"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Check the fixed core against the synthesized area
# A synthesis that needs more than a point over the planned utilization
# stops the flow, rather than crowding the fixed core.
set sites $::env(RSD_CORE_SITES)
set rows $::env(RSD_CORE_ROWS)
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $::env(RSD_CORE_UTILIZATION) + 0.01} {
  utl::error FLW 902 [format "core_area: synthesized cells and macros fill %.3f of the fixed core, over %.2f" \
    $utilization [expr {$::env(RSD_CORE_UTILIZATION) + 0.01}]]
}

# Leave about 10 um between die and core for the pins
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "core_area: cells %.0f um2, %d macros %.0f um2, utilization %.3f" $cell_area $macro_count $macro_area $utilization]
puts [format "core_area: core %.2f x %.2f um (%d sites x %d rows) = %.0f um2, aspect %.3f" \
  $core_width $core_height $sites $rows [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
puts [format "core_area: die %.2f x %.2f um" $die_width $die_height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
