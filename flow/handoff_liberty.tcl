# Timing model of the routed block at one corner
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_LIBERTY)

# Load the corner alone
# With several corners in one session the fast model would take the slow
# corner's clock-to-output, which hides hold misses at the top.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HANDOFF_SPEF)] 1]
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

# Take the port drivers and loads out of the mode's SDC
# write_timing_model would count the input driver into every arc and the
# output load into every output table, which the top supplies itself.
set stream [open $::env(HANDOFF_SDC)]
set lines [split [read $stream] \n]
close $stream
set kept {}
set dropped {}
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
    lappend dropped $command
    continue
  }
  lappend kept $line
}
if {[lsort $dropped] ne {set_driving_cell set_load}} {
  error "handoff: expected one set_driving_cell and one set_load in $::env(HANDOFF_SDC), found: $dropped"
}
set model_sdc $::env(HANDOFF_MODEL_SDC)
set stream [open $model_sdc w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "handoff: $model_sdc is $::env(HANDOFF_SDC) without $dropped"

# Constrain with the clocks propagated
set ::clock_tree_built 1
source $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Report the mean clock arrivals
# Port budgets count from these, so they are the insertion delays that the
# top's tree balances to. They start at the clock pins, without a driver.
foreach clock {clk pclk} {
  puts [format "handoff: %s mean arrival of %s %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}

# Write the model
write_timing_model -library_name rsd_$corner -cell_name rsd $out
puts "handoff: wrote $out at $corner"
