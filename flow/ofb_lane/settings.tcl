# floorplan
set die_width 49.680
set die_height 96.930
set core_margin 0.27
set site asap7sc7p5t
set target_utilization 58

# pins
set pin_hor_layer M4
set pin_ver_layer M5
set center_pin_span 6.0
set pin_groups {
  bottom_west {tx_data* tx_valid tx_spare clk_tx rst_tx_n}
  bottom_east {rx_data* rx_valid rx_spare clk_rx rst_rx_n}
  top_center  {clk_core clk_scan scan_mode scan_en scan_in* scan_out* lane_id*}
  top         {lane_* repair_pos* send_* recv_* ack_count* nack_* link_up init_* far_* cfg_* popped_count* skid_empty}
}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 25
set macro_halo 0.5

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# scan
set scan_enable_port scan_en
set unstitched_outputs {scan_out\[*\]}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set min_routing_layer M2
set max_routing_layer M5
set place_density 0.68
