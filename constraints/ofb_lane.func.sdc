# clocks
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_tx -period 941 [get_ports clk_tx]
create_clock -name clk_rx -period 941 [get_ports clk_rx]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode holds both scan controls low, so the lane's muxes pass clk_tx and clk_rx
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# with scan_en low a scan input reaches no register state, so it is held still here and the
# chain ends are timed as core-side outputs
set_case_analysis 0 [get_ports scan_in[*]]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# core side, to and from the top
# the lane registers both sides of this boundary, so a port needs only a flop and its wire
# here, and the top keeps 600 ps for the crossbars and the trip along the strip
set core_inputs [get_ports {lane_reset lane_abandon lane_down repair_pos[*] send_kind[*] send_word[*] recv_take lane_id[*]}]
set core_outputs [get_ports {send_hold recv_valid recv_flit[*] ack_count[*] nack_valid nack_count[*] link_up init_done init_count[*] init_abandon far_depth[*] far_abandon cfg_valid cfg_word[*] popped_count[*] skid_empty scan_out[*]}]
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 600 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 600 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# transmit link
set tx_outputs [get_ports {tx_data[*] tx_valid tx_spare}]
set tx [at_mean_arrival clk_tx]
set_output_delay {*}$tx -max 380 $tx_outputs
set_output_delay {*}$tx -min 0 $tx_outputs

# receive link
set rx_inputs [get_ports {rx_data[*] rx_valid rx_spare}]
set rx [at_mean_arrival clk_rx]
set_input_delay {*}$rx -max 330 $rx_inputs
set_input_delay {*}$rx -min 0 $rx_inputs

# link resets
# rst_tx_n and rst_rx_n are asynchronous and each meets a two-flop synchronizer in its own
# clock, so the path is bounded to one period and has no hold check
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_tx_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_tx_n rst_rx_n}]

# core to transmit
# staging FIFO write pointer (Gray), FIFO words read under that pointer, the unit reset and
# the repair position, which is held while the lane is up
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]

# transmit to core
# staging FIFO read pointer (Gray) and the unit reset
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# receive to core
# skid write pointer and credit count K (Gray), skid words, the NACK and CONFIG mailboxes
# and the NACK request (held words under Gray event counts), and the unit reset
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# core to receive
# skid read pointer (Gray), the initialization level and P (held word), the unit reset and
# the repair position
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
