# Post-route repair

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RSD_FLOW_DIR)/eco_wires.tcl
source $::env(RSD_FLOW_DIR)/eco_clock.tcl
source $::env(RSD_FLOW_DIR)/eco_procs.tcl
set stage_start [clock seconds]

# Read the libraries and the routed database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RSD_ECO_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(RSD_FLOW_DIR)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints of the functional mode
# Read them after the parasitics, since the port budgets refer to the mean
# clock arrival on the routed tree. Hold scan_en low as sign-off does, rather
# than leave it free as the flow does.
eco_read_parasitics [eco_extract $::env(RSD_ECO_INPUT) before]
unset -nocomplain ::env(RSD_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(RSD_ECO_SDC)
set_propagated_clock [all_clocks]
set input_state [eco_state "before repair"]

# Count the router's antenna violations, which the stage must not add to
dict set input_state antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_input.log]
file copy -force $::env(REPORTS_DIR)/5_4_eco_limits.rpt $::env(REPORTS_DIR)/5_4_eco_limits_before.rpt

# Measure the clock tree on the extraction
# Port registers are held to 0.4 ns from the mean late arrival of all the
# clock's registers, against sign-off's 0.5 ns on the early and late mean,
# and clock nets to 90% of the SDC's slew limit by a larger driver; a net
# whose driver is already the largest gets a buffer from 97% (see
# clock_buffer_nets).
set clock_slew_limit 0.75
set clock_slew_target [expr {0.9 * $clock_slew_limit}]
set clock_buffer_slew [expr {0.97 * $clock_slew_limit}]
set clock_skew_target 0.4
set clock_units [$block getDbUnitsPerMicron]
set clock_ports [clock_port_pins [clock_register_pins clk]]
set clock_input [clock_state "before repair"]
clock_report_slow_nets "before repair" $clock_buffer_slew

# Record the placement and connections before repair
remove_fillers
set before [eco_cell_states $block]
set pins_before [eco_net_states $block]

# Build the placer's grid on the legal placement, since insert_buffer stops
# with a floating-point exception when it places a buffer before the grid
# exists
check_placement

# Give the slow clock nets larger drivers
# Resize before the estimates: replace_cell leaves the nets of its cell
# waiting for new estimates, and a later insert_buffer then stops (EST-0104).
set resized [clock_resize_drivers]

# Resize the cells of input pins that diodes left over their antenna ratio
# Before the estimates, as the clock drivers, and before the stage's first
# detailed route (eco_input_antenna_resize). On unless
# RSD_INPUT_ANTENNA_RESIZE is 0.
set input_resized 0
if {![info exists ::env(RSD_INPUT_ANTENNA_RESIZE)] || $::env(RSD_INPUT_ANTENNA_RESIZE) != 0} {
  set input_resized [eco_input_antenna_resize $::env(REPORTS_DIR)/5_4_eco_antennas_input.log [dict get $input_state antennas]]
}
eco_step "resized $input_resized cells of input antenna pins"

# Estimate changed nets from the incremental global route
# Repair re-estimates each net that it changes from the source of the last
# estimate. With the extraction alone as source, a new net had no wire at all
# and a split net kept the wire of the whole old net, so buffers were sized
# blind (run r11: a buf_1 left driving 1,381 um). The extraction is read again
# over the estimate, so that only changed nets carry estimates. A cell or net
# added before the incremental global route starts leaves it without routes
# (EST-0005), so clock buffers go in after it.
global_route -start_incremental
estimate_parasitics -global_routing
eco_read_parasitics $::env(OBJECTS_DIR)/5_4_eco_before
eco_step "estimates from the global route"

# Buffer the clock nets over the limit and delay early port registers
# Data repair then sees the new clock arrivals. A buffer on a macro could be
# placed far from its route, so points on the macros are skipped.
set clock_keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend clock_keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set buffered [clock_buffer_nets]
set delayed [clock_delay_ports]

# Read the extraction again for every net whose pins are unchanged
# After the clock buffers the estimates had replaced extracted values on data
# nets as well: on run r13's database the stage then read a setup WNS of
# +0.430 ns against -0.326 ns extracted, and left the worst path unrepaired.
# The port delays are still chosen on the estimates. Chosen on the extraction
# with only the split branch estimated, on the same database, the mean read
# 0.13 ns early, since that estimate is low, and 227 port registers ended
# beyond 0.4 ns.
set changed_nets [clock_read_kept $block $pins_before {}]
set clock_untrimmed [clock_state "after $resized larger drivers, $buffered clock net buffers and $delayed port delays"]

# Slow the early subtrees on the extraction (the trim)
# The plan's clocking section derives the figures. A leaf left alone can sit
# as early as the target less the margin and the smallest step, so skew is
# at most ::clock_balance_offset + ::clock_balance_margin + 0.165 ns =
# 0.665 ns on this stage's extraction, 0.035 ns inside the specification's
# 0.7 ns; run r18 read 0.772 ns here against sign-off's 0.763 ns, so the
# stage's figure is the higher of the two. On run r18's extraction the
# subtrees of the drain and ungated clocks came 0.4 ns earlier than on the
# global route, while the row clock's latest stayed. Each chain stops short
# of the target, so the latest sinks are never delayed; the stage fails if
# the latest arrival rises at all. RSD_CLOCK_BALANCE_OFFSET replaces the
# offset only for the bad-input test of that check (tests/cases/README.md).
set clock_balance_offset [expr {[info exists ::env(RSD_CLOCK_BALANCE_OFFSET)] ? $::env(RSD_CLOCK_BALANCE_OFFSET) : 0.40}]
set clock_balance_margin 0.10
set clock_moves [dict create]
set clock_delay_cells 0
# The trim is on unless RSD_CLOCK_TRIM is 0. Run r24's base met skew with
# it (0.643 ns) but left a data net that only an antenna resize cleared,
# and the resize between detailed routes left open nets (design review
# CR-17); the input's pins are now resized before the first detailed route
# (eco_input_antenna_resize).
set clock_trim_rounds [expr {[info exists ::env(RSD_CLOCK_TRIM)] && $::env(RSD_CLOCK_TRIM) == 0 ? 0 : 2}]
puts "eco clock: trim of early subtrees [expr {$clock_trim_rounds > 0 ? {on (RSD_CLOCK_TRIM=0 turns it off)} : {off}}]"
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  set cells [clock_delay_subtrees $round]
  set changed_nets [clock_read_kept $block $pins_before $::clock_moves]
  if {$cells == 0} {
    break
  }
  clock_state "after subtree round $round"
}
set subtree_cells $clock_delay_cells
set clock_trimmed [clock_state "after $subtree_cells subtree delay cells"]
if {[dict get $clock_trimmed insertion] > [dict get $clock_untrimmed insertion]} {
  error "eco clock: the trim delayed the latest sink: insertion [format %.4f [dict get $clock_trimmed insertion]] ns,\
    [format %.4f [dict get $clock_untrimmed insertion]] ns before"
}
eco_state "after the clock repair, [llength $changed_nets] changed nets on estimates"
eco_step "repaired the clock tree"

# Repair slew and capacitance on data nets
# The margins allow for the error of the layer values on the nets that
# repair changes. Every other net carries its extracted values.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
repair_design_helper
eco_state "after design repair"

# Buffer the data nets that repair_design left over their limits
set buffers [eco_buffer_limit_nets $block $::env(REPORTS_DIR)/5_4_eco_limits.rpt eco_]
if {$buffers > 0} {
  eco_state "after buffering $buffers data nets"
}

# Repair setup and hold
# Hold is judged at the fast corner with its own parasitics. Untouched nets
# keep their extracted values, so small margins suffice.
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(HOLD_SLACK_MARGIN) 0.05
repair_timing_helper -setup
eco_state "after setup repair"
repair_timing_helper -hold
eco_state "after hold repair"
eco_step "repaired"

# Legalize the changed cells and route their nets again
eco_legalize $block $before
eco_unroute $block $before $pins_before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
eco_step "routed the changed nets globally"
lassign [eco_route_antennas ""] violations round
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
eco_fill_write $::env(RSD_ECO_OUTPUT)

# Report on a fresh extraction
eco_read_parasitics [eco_extract $::env(RSD_ECO_OUTPUT) after]
set output_state [eco_state "after repair"]
set clock_output [clock_state "after repair"]
clock_report_slow_nets "after repair" $clock_buffer_slew
file copy -force $::env(REPORTS_DIR)/5_4_eco_limits.rpt $::env(REPORTS_DIR)/5_4_eco_limits_after.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/5_4_eco_setup_after.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/5_4_eco_hold_after.rpt

# Judge the result
# A routing fault, or a figure worse than the input's, stops the flow, and
# the database is renamed so that no later stage takes it. Slack is left to
# the touch-up stage (flow/eco_touchup.tcl), which repairs on this
# database's extraction: on run r15 this stage read +0.052 ns hold at the
# fast corner on the estimates of the split clock nets, and -0.042 ns on the
# extraction.
foreach key {setup_slow setup_fast hold_slow hold_fast} {
  if {[dict get $output_state $key] < 0} {
    puts "eco: $key slack still negative: [format %.3f [dict get $output_state $key]] ns"
  }
}
if {[dict get $output_state data_nets] > 0} {
  puts "eco: [dict get $output_state data_nets] data nets still over their limits"
}
set faults [concat [eco_faults $input_state $output_state $violations $antennas {}] [clock_faults $clock_input $clock_output]]
if {[llength $faults] > 0} {
  file rename -force $::env(RSD_ECO_OUTPUT) [file rootname $::env(RSD_ECO_OUTPUT)]_failed.odb
  error "eco: [join $faults {, }]"
}
puts "eco: detailed route left $violations violations after $round antenna rounds"
eco_step "done"
