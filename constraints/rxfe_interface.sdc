# rxfe clock margins, port budgets and crossings, shared by every mode (ps, fF)

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry twice the cell derate
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ADC and epoch strobe
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 320 [get_ports {adc0_* adc1_*}]
set_input_delay {*}$core_edge -min 0 [get_ports {adc0_* adc1_*}]
set_input_delay {*}$core_edge -max 410 [get_ports {epoch_strobe epoch_carrier}]
set_input_delay {*}$core_edge -min 0 [get_ports {epoch_strobe epoch_carrier}]

# Demodulator streams
set_input_delay {*}$core_edge -max 455 [get_ports {dem0_ready dem1_ready}]
set_input_delay {*}$core_edge -min 0 [get_ports {dem0_ready dem1_ready}]
set dem_outputs [get_ports {dem0_valid dem0_i dem0_q dem0_carrier dem1_valid dem1_i dem1_q dem1_carrier}]
set_output_delay {*}$core_edge -max 455 $dem_outputs
set_output_delay {*}$core_edge -min 0 $dem_outputs

# Transit bus
set_input_delay {*}$core_edge -max 365 [get_ports {transit_in_valid transit_in_data}]
set_input_delay {*}$core_edge -min 0 [get_ports {transit_in_valid transit_in_data}]
set_output_delay {*}$core_edge -max 365 [get_ports {transit_out_valid transit_out_data}]
set_output_delay {*}$core_edge -min 0 [get_ports {transit_out_valid transit_out_data}]

# Register ring
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 2500 [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring_edge -max 2500 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data}]

# Scan chains, 0 to 14 on core_clk and 15 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# Resets
# The raw resets are asynchronous. In functional mode they feed only the reset
# synchronizers' first stages, and in test mode they drive the register resets
# directly, so they get a bound and no hold check. The input delay only gives the
# synchronizers' first stages a clock to be timed against, under that bound.
set_input_delay {*}$core_edge 0 [get_ports {core_rst_n ring_rst_n}]
set_max_delay $reset_bound -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock domain crossings
# Core and ring clocks only meet at Gray pointers, FIFO words read under a
# synchronized pointer and reset synchronizers. Each path is bounded to one
# core period so that pointer bits and FIFO words settle within one core cycle.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The synchronizers take care of hold across the two asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
