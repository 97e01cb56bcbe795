name,figure,value
ofb_lane,bench_payload_gbps,544.1
ofb_lane,bench_round_trip_cycles,24
ofb_lane,bench_slot_loop_cycles,17
ofb_lane,cell_area_um2,3170.3
ofb_lane,core_area_um2,4788.66
ofb_lane,die_area_um2,4815.48
ofb_lane,excepted_endpoints,652
ofb_lane,exceptions,15
ofb_lane,hold_slack_ns,0.011599
ofb_lane,max_delays_ns,0.941
ofb_lane,period_ns,0.941
ofb_lane,power_mw,11.3076
ofb_lane,setup_slack_ns,0.064913
ofb_lane,synth_cells,17164
ofb_lane,timed_endpoints,19117
ofb_lane,wire_length_um,95800.8
ofb_top,bench_payload_gbps,544.1
ofb_top,bench_round_trip_cycles,24
ofb_top,bench_slot_loop_cycles,17
ofb_top,cell_area_um2,8709.3
ofb_top,core_area_um2,59128.1
ofb_top,die_area_um2,59378.6
ofb_top,excepted_endpoints,36
ofb_top,exceptions,8
ofb_top,hold_slack_ns,0.008966
ofb_top,max_delays_ns,0.941
ofb_top,period_ns,0.941
ofb_top,power_mw,239.191
ofb_top,setup_slack_ns,0.017191
ofb_top,synth_cells,41800
ofb_top,timed_endpoints,43753
ofb_top,wire_length_um,709793
