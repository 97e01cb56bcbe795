rtl/ofb_pkg.sv
rtl/ofb_clock_gate.sv
rtl/ofb_clock_mux.sv
rtl/ofb_clock_trunk.sv
rtl/ofb_col_port.sv
rtl/ofb_crc16.sv
rtl/ofb_lane.sv
rtl/ofb_lane_ctrl.sv
rtl/ofb_link_ctrl.sv
rtl/ofb_mailbox.sv
rtl/ofb_recv_path.sv
rtl/ofb_recv_queue.sv
rtl/ofb_recv_xbar.sv
rtl/ofb_replay_ctrl.sv
rtl/ofb_replay_ram.sv
rtl/ofb_reset_sync.sv
rtl/ofb_rx_capture.sv
rtl/ofb_scoreboard.sv
rtl/ofb_send_alloc.sv
rtl/ofb_skid_buffer.sv
rtl/ofb_src_port.sv
rtl/ofb_staging.sv
rtl/ofb_staging_ram.sv
rtl/ofb_sync2.sv
rtl/ofb_sync_bus.sv
rtl/ofb_top.sv
rtl/ofb_tx_fifo.sv
rtl/ofb_tx_frame.sv
rtl/ofb_tx_out.sv
models/fakeregfile_32x46.v
models/fakeregfile_128x64.v
