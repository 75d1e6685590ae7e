# rsd functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Hold test mode low: every clock gate follows its enable, and both resets pass
# their synchronizers
set_case_analysis 0 [get_ports test_mode]

# Hold scan enable low outside the flow. The flow leaves it free, so that
# scan shift paths get hold repair with the functional paths.
if {![info exists ::env(RSD_SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Leave the scan enable's own paths untimed in the flow: it changes only
  # between shift and capture, with the tester's clock stopped, and its 9,000
  # loads would otherwise be repaired against the core period
  set_false_path -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# Variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical Liberty: derate its delays by 10% at every corner
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Slew limit
# OpenSTA takes a transition limit only on the design, ports or clocks, so this
# one also stands for the SRAM's addr0, wmask0 and addr1, whose Liberty asks
# for 0.04 ns, which no sky130hd cell meets at the slow corner. 0.15 ns on every
# pin would need repair on most nets there: half the cells' own 1.5 ns is taken.
# The flow's copy of the SRAM Liberty holds those pins to 0.15 ns, which a
# buf_8 beside the pin meets with about 0.05 ns.
set_max_transition 0.75 [current_design]

# Port budgets from the mean clock arrival
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Input stream
set stream_inputs [get_ports {in_data[*] in_valid in_first in_sds[*]}]
set_input_delay {*}$core_outside -max 5.3 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 6.7 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]

# Output stream
set stream_outputs [get_ports {out_data[*] out_valid out_first out_last}]
set_output_delay {*}$core_outside -max 6.7 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_input_delay {*}$core_outside -max 6.7 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]

# Status
set status_outputs [get_ports sts_*]
set_output_delay {*}$core_outside -max 6.0 $status_outputs
set_output_delay {*}$core_outside -min 0.0 $status_outputs

# Reread handshake
set_output_delay {*}$core_outside -max 6.0 [get_ports {rr_req rr_sds[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rr_req rr_sds[*]}]
set_input_delay {*}$core_outside -max 6.0 [get_ports rr_ack]
set_input_delay {*}$core_outside -min 0.0 [get_ports rr_ack]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test ports, chain 8 on pclk
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 5.3 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 6.7 $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$apb_outside -max 5.3 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 6.7 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# Resets
set_input_delay {*}$core_outside -max 5.3 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 5.3 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]

# rst_n and presetn are asynchronous and enter through reset synchronizers:
# bound them to one core period and leave hold to the synchronizers
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The bridge's request, the core's acknowledge and the core's reset state cross
# through two-flop synchronizers, and the address, data and read data they
# qualify are held while sampled: bound every crossing to one core period
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold between the asynchronous clocks is the synchronizers' to keep
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
