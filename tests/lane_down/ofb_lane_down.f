rtl/ofb_pkg.sv
rtl/ofb_lane_ctrl.sv
rtl/ofb_replay_ram.sv
rtl/ofb_replay_ctrl.sv
models/fakeregfile_32x46.v
