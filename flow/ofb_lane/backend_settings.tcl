# scan chains
# one chain a functional domain, numbered as the scan ports
set scan_chain_clocks {clk_core clk_tx clk_rx}
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage *stage1_q*
set row_height 0.27
set port_buffer BUFx4_ASAP7_75t_R

# clock trees
# Clock wires are estimated on M5, where the tree's upper levels run, in place
# of the platform's mean clock wire, which has over twice the resistance.
set min_clock_layer M4
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 50
set clock_max_sink_slew 70
set scan_clock_port clk_scan
set scan_clock_buffer BUFx12f_ASAP7_75t_R
set scan_clock_delays {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set scan_clock_tolerance 10

# link inputs against the clk_rx pin
# Receive data may change right after the PHY's clock edge at the pin, while
# the capture registers see the lane's own clk_rx insertion, so hold is also
# repaired with no external latency.
set pin_hold_inputs {clk_rx {rx_data* rx_valid rx_spare}}

# timing repair
set setup_margin 10
set hold_margin 12
set shift_hold_margin 12

# routing
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2}
set global_route_options {}

# repair on the routed database
# The lane's route closes with its timing met, so it is left as routed.
set routed_repair_rounds 0

# fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
