rtl/ofb_pkg.sv
rtl/ofb_staging_ram.sv
rtl/ofb_recv_queue.sv
rtl/ofb_recv_xbar.sv
rtl/ofb_scoreboard.sv
rtl/ofb_staging.sv
rtl/ofb_col_port.sv
rtl/ofb_recv_path.sv
models/fakeregfile_128x64.v
