# clocks
# in shift mode the root mux and every lane's muxes carry clk_scan to all registers
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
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

# shift mode selects clk_scan at every clock mux, opens every clock gate and bypasses the
# reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# the lane muxes take clk_scan here, so the link clock ports clock nothing; the lane's timing
# view, written for functional mode, cannot show that, so they are held still
set_case_analysis 0 [get_ports {clk_tx_* clk_rx_*}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# tester ports
# every port other than the clocks follows clk_scan while shifting, resets included
set test_inputs [get_ports {scan_in[*] rst_core_n rst_tx_n_* rst_rx_n_* rx_data_*[*] rx_valid_* rx_spare_* src_data_*[*] src_valid_* col_credit_*}]
set test_outputs [all_outputs]
set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 3000 $test_inputs
set_input_delay {*}$scan -min 0 $test_inputs
set_output_delay {*}$scan -max 3000 $test_outputs
set_output_delay {*}$scan -min 0 $test_outputs
