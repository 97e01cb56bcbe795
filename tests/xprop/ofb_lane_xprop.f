tests/xprop/ofb_xprop_pkg.sv
tests/xprop/ofb_lane_xprop_tb.sv
