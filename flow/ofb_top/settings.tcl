# floorplan
set lane_master ofb_lane
set lane_count 8
set channel_width 9.504
# the lane east of each staging memory's channel, for memories 0 to 3: the
# channel between the two lanes of the memory's collector pair
set staging_channels {1 3 5 7}
# 115 rows: with the staging memories out of the strip, the retimed top
# starts at 52.1% (124 rows gave 47.7%, run 014)
set strip_height 31.050
set core_margin 0.27
set site asap7sc7p5t
set target_utilization 52
set replay_master fakeregfile_32x46
set staging_master fakeregfile_128x64
set replay_gap 8.0

# pins
set pin_hor_layer M4
set pin_ver_layer M5
set center_pin_span 12.0
set lane_pin_ports {tx_* rx_* clk_tx_* clk_rx_* rst_tx_n_* rst_rx_n_*}
# @ stands for the lane index
set column_pin_ports {src_data_@* src_valid_@ src_ready_@ col_data_@* col_valid_@ col_credit_@}
set center_pin_ports {clk_core rst_core_n wake_slot* wake_valid clk_scan scan_mode scan_en}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 25
set macro_halo 0.5

# power grid
set rail_width 0.018
# The replay memories' supply rails on M4 reach the M6 straps through the
# strip's M5 straps. At 0.12 um the drop reached 14.5% there; at 0.312 um,
# 10.4% (run 011).
set strip_strap_width 0.312
set strip_strap_spacing 0.096
set strip_strap_pitch 5.4
set strip_strap_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
# every other M6 strap of the lane grid is left out over the top: at 5.4 um the
# straps took the tracks that the strip's wires need over the lanes (run 009)
set m6_pitch 10.8
set m6_offset 0.513
# The strip gets the M6 straps that the lanes leave out, 5.4 um above the
# tenth strap, the first over the strip (0.513 + 5.4 + 9 x 10.8).
set strip_m6_offset 103.113
set strip_m6_count 3
# M7 to M9 at 5.4 um, M8 and M9 at their widest, the strip's M6 straps and
# the memory straps took the drop of the run 011 layout from 8.4% to 2.7% on
# VDD and from 10.3% to 3.1% on VSS (run 012).
set m7_width 0.544
set m7_pitch 5.4
# M8 and M9 straps of 1.0 um and wider need 1.0 um to their neighbours over
# a run of 1.8 um, so at 5.4 um for each pair they are 1.7 um wide. At 2.0 um
# they left 216 spacing markers (run 012).
set m8_width 1.7
set m8_pitch 5.4
set m9_width 1.7
set m9_pitch 5.4
# memory straps over the M4 rails
set memory_strap_width 0.12
set memory_strap_spacing 0.096
set memory_strap_pitch 1.08
set memory_strap_offset 0.3

# scan
set scan_enable_port scan_en
set unstitched_outputs {scan_out\[*\]}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set min_routing_layer M2
set max_routing_layer M7
# Free of the staging memories, the strip's middle ran short of horizontal
# tracks at 0.65 (x = 240 to 280 um, 52 gcell edges over capacity after
# repair, run 014).
set place_density 0.60
# estimates on the layers that global routing gives the top's long nets
set signal_wire_layers {M4 M5}
# repair waits for the final placement, because buffering a half-spread one cost 3 points
set place_repair_overflow 0
