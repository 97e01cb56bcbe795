# clocks
# in shift mode the top's root mux puts clk_scan on the lane's clk_core pin, and the lane's
# own muxes put it on the transmit and receive registers
create_clock -name clk_scan -period 10000 [get_ports {clk_scan clk_core}]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode selects clk_scan at every clock mux, opens every clock gate and bypasses the
# reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# tester ports
# every port other than the clocks follows clk_scan while shifting, resets included
set test_inputs [get_ports {scan_in[*] rst_tx_n rst_rx_n lane_reset lane_abandon lane_down repair_pos[*] send_kind[*] send_word[*] recv_take lane_id[*] rx_data[*] rx_valid rx_spare}]
set test_outputs [all_outputs]
set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 3000 $test_inputs
set_input_delay {*}$scan -min 0 $test_inputs
set_output_delay {*}$scan -max 3000 $test_outputs
set_output_delay {*}$scan -min 0 $test_outputs
