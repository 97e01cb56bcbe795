models/fakeregfile_32x46.v
models/fakeregfile_128x64.v
tests/xprop/ofb_xprop_pkg.sv
tests/xprop/ofb_top_xprop_tb.sv
