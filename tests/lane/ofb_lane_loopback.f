rtl/ofb_pkg.sv
rtl/ofb_sync2.sv
rtl/ofb_reset_sync.sv
rtl/ofb_clock_mux.sv
rtl/ofb_sync_bus.sv
rtl/ofb_crc16.sv
rtl/ofb_mailbox.sv
rtl/ofb_tx_fifo.sv
rtl/ofb_skid_buffer.sv
rtl/ofb_tx_out.sv
rtl/ofb_tx_frame.sv
rtl/ofb_rx_capture.sv
rtl/ofb_link_ctrl.sv
rtl/ofb_lane.sv
