# Setup slack at the mode select

# Read the slow corner and the database
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(RSD_SRAM_LIB)
read_db $::env(RSD_ODB)
read_spef $::env(RSD_SPEF)

# Time the functional mode with scan_en held low, as sign-off does
unset -nocomplain ::env(RSD_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(RSD_SDC)
set_propagated_clock [all_clocks]

# Report the paths from the bank mode flops and into them
# The solver reads the mode of its bank through a select between the two
# flops, so every path from them crosses the mode select.
set mode_flops [get_cells -quiet {u_column_control/erasure_mode*}]
if {[llength $mode_flops] != 2} {
  error "eco slack: [llength $mode_flops] bank mode flops found, not 2"
}
foreach {label option} {from -from to -to} {
  set path [find_timing_paths $option $mode_flops -path_delay max]
  puts "eco slack: $label the mode flops: [format %.3f [get_property $path slack]] ns,\
    [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
report_checks -from $mode_flops -path_delay max -format full_clock_expanded -fields {fanout cap slew}
