# rxdm functional mode

# clk_core's period and the bounds that follow from it are the clock grade's. A grade's entry file
# (constraints/rxdm_fast_func.sdc, constraints/rxdm_fast_shift.sdc) reads its variable set first;
# without one, the 117.5 MHz grade's is read here.
if {![info exists clock_grade]} {
  source constraints/grade_117mhz.tcl
}
set host_period 20.0

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period $host_period [get_ports clk_host]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan is off, so every scan flop takes its functional input and every clock gate its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# port environment
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# clk_core interfaces
set core [at_mean_arrival clk_core]

# west, FFT input
set fft_inputs [get_ports {fft_valid fft_data[*] fft_pair[*] fft_sym[*]}]
set_input_delay {*}$core -max 3.8 $fft_inputs
set_input_delay {*}$core -min 0.0 $fft_inputs
set_output_delay {*}$core -max 3.8 [get_ports fft_ready]
set_output_delay {*}$core -min 0.0 [get_ports fft_ready]

# north, frame control
set fc_inputs [get_ports {fc_valid fc_link_id[*] fc_map_index[*] fc_robust[*]}]
set_input_delay {*}$core -max 3.4 $fc_inputs
set_input_delay {*}$core -min 0.0 $fc_inputs
set_output_delay {*}$core -max 3.4 [get_ports fc_ready]
set_output_delay {*}$core -min 0.0 [get_ports fc_ready]

# east, soft bits
set sb_outputs [get_ports {sb_valid sb_data[*] sb_count[*] sb_last}]
set_input_delay {*}$core -max 4.3 [get_ports sb_ready]
set_input_delay {*}$core -min 0.0 [get_ports sb_ready]
set_output_delay {*}$core -max 4.3 $sb_outputs
set_output_delay {*}$core -min 0.0 $sb_outputs

# scan chains 0 to 7
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_budget [expr {0.25 * $core_period}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# clk_host interfaces
set host [at_mean_arrival clk_host]

# south, register port
set host_inputs [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_ack host_rdata[*]}]
set_input_delay {*}$host -max 7.0 $host_inputs
set_input_delay {*}$host -min 0.0 $host_inputs
set_output_delay {*}$host -max 7.0 $host_outputs
set_output_delay {*}$host -min 0.0 $host_outputs

# scan chain 8
set host_scan_budget [expr {0.25 * $host_period}]
set_input_delay {*}$host -max $host_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$host -max $host_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[8]}]

# resets
set resets [get_ports {rst_core_n rst_host_n}]
# Resets are asserted asynchronously and reach only their synchronizers, so only their delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $resets

# clk_core and clk_host crossings
# Every crossing from clk_core passes a synchronizer or a held bus, so only its delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
# Every crossing from clk_host passes a synchronizer or a held bus, so only its delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
