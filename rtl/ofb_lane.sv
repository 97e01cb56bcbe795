module ofb_lane
  import ofb_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        clk_rx,
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,
  input  logic [2:0]  lane_id,

  input  logic        rst_tx_n,
  input  logic        rst_rx_n,

  output logic [87:0] tx_data,
  output logic        tx_valid,
  output logic        tx_spare,
  input  logic [87:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_spare,

  input  logic        lane_reset,
  input  logic        lane_abandon,
  input  logic        lane_down,
  input  logic [6:0]  repair_pos,
  input  logic [1:0]  send_kind,
  input  logic [71:0] send_word,
  input  logic        recv_take,

  output logic        send_hold,
  output logic        recv_valid,
  output logic [71:0] recv_flit,
  output logic [7:0]  ack_count,
  output logic        nack_valid,
  output logic [7:0]  nack_count,
  output logic        link_up,
  output logic        init_done,
  output logic [7:0]  init_count,
  output logic        init_abandon,
  output logic [4:0]  far_depth,
  output logic        far_abandon,
  output logic        cfg_valid,
  output logic [39:0] cfg_word,
  output logic [7:0]  popped_count,
  output logic        skid_empty
);

endmodule
