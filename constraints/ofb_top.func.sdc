# clocks
set lanes {0 1 2 3 4 5 6 7}
create_clock -name clk_core -period 941 [get_ports clk_core]
foreach lane $lanes {
  create_clock -name clk_tx_$lane -period 941 [get_ports clk_tx_$lane]
  create_clock -name clk_rx_$lane -period 941 [get_ports clk_rx_$lane]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]

# functional mode holds both scan controls low, so the root mux and the lane muxes pass
# the functional clocks and the gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# with scan_en low a scan input reaches no register state, so it is held still here and the
# chain ends are timed as north-edge outputs
set_case_analysis 0 [get_ports scan_in[*]]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# north edge ports
set core [at_mean_arrival clk_core]
set north_inputs [get_ports {src_data_*[*] src_valid_* col_credit_*}]
set north_outputs [get_ports {src_ready_* col_data_*[*] col_valid_* scan_out[*]}]
set_input_delay {*}$core -max 470 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 470 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# wakeup port
set wake_outputs [get_ports {wake_slot[*] wake_valid}]
set_output_delay {*}$core -max 510 $wake_outputs
set_output_delay {*}$core -min 0 $wake_outputs

# transmit and receive links, one clock pair a lane
foreach lane $lanes {
  set tx_outputs [get_ports [list tx_data_$lane\[*\] tx_valid_$lane tx_spare_$lane]]
  set tx [at_mean_arrival clk_tx_$lane]
  set_output_delay {*}$tx -max 380 $tx_outputs
  set_output_delay {*}$tx -min 0 $tx_outputs

  set rx_inputs [get_ports [list rx_data_$lane\[*\] rx_valid_$lane rx_spare_$lane]]
  set rx [at_mean_arrival clk_rx_$lane]
  set_input_delay {*}$rx -max 330 $rx_inputs
  set_input_delay {*}$rx -min 0 $rx_inputs
}

# crossings through the lanes
# Inside a lane the core clock and each link clock are asynchronous: the lane's own
# constraints bound every path between them by one period with no hold check. The lane's
# timing view keeps the arcs from its link clock pins to the ends of its transmit and
# receive chains, but each lane scan output meets a register of the top on the core clock
# through a gate that scan_mode, held low above, closes, so no path runs between a link
# clock and the core clock through the top and none needs an exception here. The scan_out
# ports are launched by those registers (rtl/ofb_top.sv, chain ends of the lanes).

# resets
# every reset port is asynchronous and meets a two-flop synchronizer in its own clock, the
# link resets inside their lanes, so the path is bounded to one period and has no hold check
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n_* rst_rx_n_*}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n_* rst_rx_n_*}]
