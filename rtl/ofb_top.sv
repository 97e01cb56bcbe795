module ofb_top
  import ofb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [27:0] scan_in,
  output logic [27:0] scan_out,

  input  logic        clk_tx_0,
  input  logic        rst_tx_n_0,
  output logic [87:0] tx_data_0,
  output logic        tx_valid_0,
  output logic        tx_spare_0,
  input  logic        clk_rx_0,
  input  logic        rst_rx_n_0,
  input  logic [87:0] rx_data_0,
  input  logic        rx_valid_0,
  input  logic        rx_spare_0,

  input  logic        clk_tx_1,
  input  logic        rst_tx_n_1,
  output logic [87:0] tx_data_1,
  output logic        tx_valid_1,
  output logic        tx_spare_1,
  input  logic        clk_rx_1,
  input  logic        rst_rx_n_1,
  input  logic [87:0] rx_data_1,
  input  logic        rx_valid_1,
  input  logic        rx_spare_1,

  input  logic        clk_tx_2,
  input  logic        rst_tx_n_2,
  output logic [87:0] tx_data_2,
  output logic        tx_valid_2,
  output logic        tx_spare_2,
  input  logic        clk_rx_2,
  input  logic        rst_rx_n_2,
  input  logic [87:0] rx_data_2,
  input  logic        rx_valid_2,
  input  logic        rx_spare_2,

  input  logic        clk_tx_3,
  input  logic        rst_tx_n_3,
  output logic [87:0] tx_data_3,
  output logic        tx_valid_3,
  output logic        tx_spare_3,
  input  logic        clk_rx_3,
  input  logic        rst_rx_n_3,
  input  logic [87:0] rx_data_3,
  input  logic        rx_valid_3,
  input  logic        rx_spare_3,

  input  logic        clk_tx_4,
  input  logic        rst_tx_n_4,
  output logic [87:0] tx_data_4,
  output logic        tx_valid_4,
  output logic        tx_spare_4,
  input  logic        clk_rx_4,
  input  logic        rst_rx_n_4,
  input  logic [87:0] rx_data_4,
  input  logic        rx_valid_4,
  input  logic        rx_spare_4,

  input  logic        clk_tx_5,
  input  logic        rst_tx_n_5,
  output logic [87:0] tx_data_5,
  output logic        tx_valid_5,
  output logic        tx_spare_5,
  input  logic        clk_rx_5,
  input  logic        rst_rx_n_5,
  input  logic [87:0] rx_data_5,
  input  logic        rx_valid_5,
  input  logic        rx_spare_5,

  input  logic        clk_tx_6,
  input  logic        rst_tx_n_6,
  output logic [87:0] tx_data_6,
  output logic        tx_valid_6,
  output logic        tx_spare_6,
  input  logic        clk_rx_6,
  input  logic        rst_rx_n_6,
  input  logic [87:0] rx_data_6,
  input  logic        rx_valid_6,
  input  logic        rx_spare_6,

  input  logic        clk_tx_7,
  input  logic        rst_tx_n_7,
  output logic [87:0] tx_data_7,
  output logic        tx_valid_7,
  output logic        tx_spare_7,
  input  logic        clk_rx_7,
  input  logic        rst_rx_n_7,
  input  logic [87:0] rx_data_7,
  input  logic        rx_valid_7,
  input  logic        rx_spare_7,

  input  logic [71:0] src_data_0,
  input  logic        src_valid_0,
  output logic        src_ready_0,
  output logic [71:0] col_data_0,
  output logic        col_valid_0,
  input  logic        col_credit_0,

  input  logic [71:0] src_data_1,
  input  logic        src_valid_1,
  output logic        src_ready_1,
  output logic [71:0] col_data_1,
  output logic        col_valid_1,
  input  logic        col_credit_1,

  input  logic [71:0] src_data_2,
  input  logic        src_valid_2,
  output logic        src_ready_2,
  output logic [71:0] col_data_2,
  output logic        col_valid_2,
  input  logic        col_credit_2,

  input  logic [71:0] src_data_3,
  input  logic        src_valid_3,
  output logic        src_ready_3,
  output logic [71:0] col_data_3,
  output logic        col_valid_3,
  input  logic        col_credit_3,

  input  logic [71:0] src_data_4,
  input  logic        src_valid_4,
  output logic        src_ready_4,
  output logic [71:0] col_data_4,
  output logic        col_valid_4,
  input  logic        col_credit_4,

  input  logic [71:0] src_data_5,
  input  logic        src_valid_5,
  output logic        src_ready_5,
  output logic [71:0] col_data_5,
  output logic        col_valid_5,
  input  logic        col_credit_5,

  input  logic [71:0] src_data_6,
  input  logic        src_valid_6,
  output logic        src_ready_6,
  output logic [71:0] col_data_6,
  output logic        col_valid_6,
  input  logic        col_credit_6,

  input  logic [71:0] src_data_7,
  input  logic        src_valid_7,
  output logic        src_ready_7,
  output logic [71:0] col_data_7,
  output logic        col_valid_7,
  input  logic        col_credit_7,

  output logic [4:0]  wake_slot,
  output logic        wake_valid
);

  logic             clk_root;
  logic [7:0]       clk_lane;
  logic             clk_replay;
  logic             clk_stage;
  logic             reset;

  logic [7:0]       lane_gate_enable;
  logic             replay_gate_enable;
  logic             stage_gate_enable;

  logic [7:0]       lane_reset;
  logic [7:0]       lane_abandon;
  logic [7:0]       lane_down;
  logic [7:0][6:0]  repair_pos;
  logic [7:0][1:0]  send_kind;
  logic [7:0][71:0] send_word;
  logic [7:0]       recv_take;
  logic [7:0]       send_hold;
  logic [7:0]       recv_valid;
  logic [7:0][71:0] recv_flit;
  logic [7:0][7:0]  ack_count;
  logic [7:0]       nack_valid;
  logic [7:0][7:0]  nack_count;
  logic [7:0]       link_up;
  logic [7:0]       init_done;
  logic [7:0][7:0]  init_count;
  logic [7:0]       init_abandon;
  logic [7:0][4:0]  far_depth;
  logic [7:0]       far_abandon;
  logic [7:0]       cfg_valid;
  logic [7:0][39:0] cfg_word;
  logic [7:0][7:0]  popped_count;
  logic [7:0]       skid_empty;

  logic [7:0][71:0] src_data;
  logic [7:0]       src_valid;
  logic [7:0]       src_ready;
  logic [7:0][71:0] col_data;
  logic [7:0]       col_valid;
  logic [7:0]       col_credit;
  logic [7:0]       queue_empty;

  logic [7:0][7:0]  source_mask;
  logic [7:0]       local_grant;
  logic [7:0]       take;
  logic [7:0]       port_ready;
  logic [7:0]       offer_valid;
  logic [7:0]       offer_resend;
  logic [7:0][80:0] offer_word;

  logic [7:0][7:0]  send_count;
  logic [7:0][7:0]  write_count;
  logic [7:0]       send_enable;
  logic [7:0]       control_enable;
  logic [7:0]       rewind;
  logic [7:0]       marker_pending;
  logic [7:0][7:0]  marker_count;
  logic [7:0][71:0] resend_flit;
  logic [7:0]       resend_good;
  logic [7:0]       grant_resend;
  logic [7:0]       grant_marker;
  logic [7:0]       cross_new;
  logic [7:0]       cross_resend;
  logic [7:0][80:0] cross_word;
  logic [7:0]       port_resend_load;
  logic [7:0][80:0] port_resend_word;
  logic [7:0]       port_resend_active;
  logic [7:0]       down_done;
  logic [7:0]       down_start;
  logic [7:0][7:0]  down_count;
  logic [7:0]       down_abandon;
  logic [7:0]       source_flush;
  logic [7:0]       source_flush_q;
  logic             hold_start;
  logic [7:0]       source_reset;
  logic [7:0]       config_send;
  logic [21:0]      config_fields;
  logic             receive_clear;

  // core reset and clock trunk
  ofb_reset_sync u_core_reset (
    .clk        (clk_root),
    .rst_n_async(rst_core_n),
    .scan_mode  (scan_mode),
    .reset      (reset)
  );

  ofb_clock_trunk u_trunk (
    .clk_core          (clk_core),
    .clk_scan          (clk_scan),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .lane_gate_enable  (lane_gate_enable),
    .replay_gate_enable(replay_gate_enable),
    .stage_gate_enable (stage_gate_enable),
    .clk_root          (clk_root),
    .clk_lane          (clk_lane),
    .clk_replay        (clk_replay),
    .clk_stage         (clk_stage)
  );

  // the top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_in_top;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_top = scan_in[3:0];
  assign scan_out[3:0] = 4'd0;

  // chain ends of the lanes
  // Each lane's three chains end at a register of the top on the ungated
  // core clock, which sits by its scan_out pin on the north edge, so that the
  // port is launched by a core clock register placed by it rather than by a
  // lane register 128 um away behind the lane's own tree (sign-off output
  // miss of 39.1 ps at scan_out[18] in functional mode, run 017). The
  // register takes its lane's scan output only in the test modes: in the
  // functional mode it holds 0, so that no link clock's register reaches a
  // core clock register through it. In shift mode each lane chain is one
  // flop longer at the top, and the added flop does not invert.
  logic [23:0] lane_scan_out;
  logic [23:0] lane_scan_end_q;

  always_ff @(posedge clk_root) begin
    lane_scan_end_q <= lane_scan_out & {24{scan_mode}};
  end

  assign scan_out[27:4] = lane_scan_end_q;

  // north-edge ports
  assign src_data[0] = src_data_0;
  assign src_valid[0] = src_valid_0;
  assign src_ready_0 = src_ready[0];
  assign col_data_0 = col_data[0];
  assign col_valid_0 = col_valid[0] & ~reset;
  assign col_credit[0] = col_credit_0;

  assign src_data[1] = src_data_1;
  assign src_valid[1] = src_valid_1;
  assign src_ready_1 = src_ready[1];
  assign col_data_1 = col_data[1];
  assign col_valid_1 = col_valid[1] & ~reset;
  assign col_credit[1] = col_credit_1;

  assign src_data[2] = src_data_2;
  assign src_valid[2] = src_valid_2;
  assign src_ready_2 = src_ready[2];
  assign col_data_2 = col_data[2];
  assign col_valid_2 = col_valid[2] & ~reset;
  assign col_credit[2] = col_credit_2;

  assign src_data[3] = src_data_3;
  assign src_valid[3] = src_valid_3;
  assign src_ready_3 = src_ready[3];
  assign col_data_3 = col_data[3];
  assign col_valid_3 = col_valid[3] & ~reset;
  assign col_credit[3] = col_credit_3;

  assign src_data[4] = src_data_4;
  assign src_valid[4] = src_valid_4;
  assign src_ready_4 = src_ready[4];
  assign col_data_4 = col_data[4];
  assign col_valid_4 = col_valid[4] & ~reset;
  assign col_credit[4] = col_credit_4;

  assign src_data[5] = src_data_5;
  assign src_valid[5] = src_valid_5;
  assign src_ready_5 = src_ready[5];
  assign col_data_5 = col_data[5];
  assign col_valid_5 = col_valid[5] & ~reset;
  assign col_credit[5] = col_credit_5;

  assign src_data[6] = src_data_6;
  assign src_valid[6] = src_valid_6;
  assign src_ready_6 = src_ready[6];
  assign col_data_6 = col_data[6];
  assign col_valid_6 = col_valid[6] & ~reset;
  assign col_credit[6] = col_credit_6;

  assign src_data[7] = src_data_7;
  assign src_valid[7] = src_valid_7;
  assign src_ready_7 = src_ready[7];
  assign col_data_7 = col_data[7];
  assign col_valid_7 = col_valid[7] & ~reset;
  assign col_credit[7] = col_credit_7;

  // lanes, west to east
  // A lane's scan clock pin takes the same gated branch as its core clock
  // pin. In the shift mode the root mux puts clk_scan on that branch and
  // scan_en opens the gate, so the lane's transmit and receive registers,
  // which its muxes then clock from the scan pin, and its core registers
  // start from one net at every corner. In the functional mode the lane's
  // muxes pass clk_tx and clk_rx, and the scan pin clocks nothing.
  ofb_lane u_lane_0 (
    .clk_core    (clk_lane[0]),
    .clk_tx      (clk_tx_0),
    .clk_rx      (clk_rx_0),
    .clk_scan    (clk_lane[0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6:4]),
    .scan_out    (lane_scan_out[2:0]),
    .lane_id     (3'd0),
    .rst_tx_n    (rst_tx_n_0),
    .rst_rx_n    (rst_rx_n_0),
    .tx_data     (tx_data_0),
    .tx_valid    (tx_valid_0),
    .tx_spare    (tx_spare_0),
    .rx_data     (rx_data_0),
    .rx_valid    (rx_valid_0),
    .rx_spare    (rx_spare_0),
    .lane_reset  (lane_reset[0]),
    .lane_abandon(lane_abandon[0]),
    .lane_down   (lane_down[0]),
    .repair_pos  (repair_pos[0]),
    .send_kind   (send_kind[0]),
    .send_word   (send_word[0]),
    .recv_take   (recv_take[0]),
    .send_hold   (send_hold[0]),
    .recv_valid  (recv_valid[0]),
    .recv_flit   (recv_flit[0]),
    .ack_count   (ack_count[0]),
    .nack_valid  (nack_valid[0]),
    .nack_count  (nack_count[0]),
    .link_up     (link_up[0]),
    .init_done   (init_done[0]),
    .init_count  (init_count[0]),
    .init_abandon(init_abandon[0]),
    .far_depth   (far_depth[0]),
    .far_abandon (far_abandon[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_word    (cfg_word[0]),
    .popped_count(popped_count[0]),
    .skid_empty  (skid_empty[0])
  );

  ofb_lane u_lane_1 (
    .clk_core    (clk_lane[1]),
    .clk_tx      (clk_tx_1),
    .clk_rx      (clk_rx_1),
    .clk_scan    (clk_lane[1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:7]),
    .scan_out    (lane_scan_out[5:3]),
    .lane_id     (3'd1),
    .rst_tx_n    (rst_tx_n_1),
    .rst_rx_n    (rst_rx_n_1),
    .tx_data     (tx_data_1),
    .tx_valid    (tx_valid_1),
    .tx_spare    (tx_spare_1),
    .rx_data     (rx_data_1),
    .rx_valid    (rx_valid_1),
    .rx_spare    (rx_spare_1),
    .lane_reset  (lane_reset[1]),
    .lane_abandon(lane_abandon[1]),
    .lane_down   (lane_down[1]),
    .repair_pos  (repair_pos[1]),
    .send_kind   (send_kind[1]),
    .send_word   (send_word[1]),
    .recv_take   (recv_take[1]),
    .send_hold   (send_hold[1]),
    .recv_valid  (recv_valid[1]),
    .recv_flit   (recv_flit[1]),
    .ack_count   (ack_count[1]),
    .nack_valid  (nack_valid[1]),
    .nack_count  (nack_count[1]),
    .link_up     (link_up[1]),
    .init_done   (init_done[1]),
    .init_count  (init_count[1]),
    .init_abandon(init_abandon[1]),
    .far_depth   (far_depth[1]),
    .far_abandon (far_abandon[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_word    (cfg_word[1]),
    .popped_count(popped_count[1]),
    .skid_empty  (skid_empty[1])
  );

  ofb_lane u_lane_2 (
    .clk_core    (clk_lane[2]),
    .clk_tx      (clk_tx_2),
    .clk_rx      (clk_rx_2),
    .clk_scan    (clk_lane[2]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12:10]),
    .scan_out    (lane_scan_out[8:6]),
    .lane_id     (3'd2),
    .rst_tx_n    (rst_tx_n_2),
    .rst_rx_n    (rst_rx_n_2),
    .tx_data     (tx_data_2),
    .tx_valid    (tx_valid_2),
    .tx_spare    (tx_spare_2),
    .rx_data     (rx_data_2),
    .rx_valid    (rx_valid_2),
    .rx_spare    (rx_spare_2),
    .lane_reset  (lane_reset[2]),
    .lane_abandon(lane_abandon[2]),
    .lane_down   (lane_down[2]),
    .repair_pos  (repair_pos[2]),
    .send_kind   (send_kind[2]),
    .send_word   (send_word[2]),
    .recv_take   (recv_take[2]),
    .send_hold   (send_hold[2]),
    .recv_valid  (recv_valid[2]),
    .recv_flit   (recv_flit[2]),
    .ack_count   (ack_count[2]),
    .nack_valid  (nack_valid[2]),
    .nack_count  (nack_count[2]),
    .link_up     (link_up[2]),
    .init_done   (init_done[2]),
    .init_count  (init_count[2]),
    .init_abandon(init_abandon[2]),
    .far_depth   (far_depth[2]),
    .far_abandon (far_abandon[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_word    (cfg_word[2]),
    .popped_count(popped_count[2]),
    .skid_empty  (skid_empty[2])
  );

  ofb_lane u_lane_3 (
    .clk_core    (clk_lane[3]),
    .clk_tx      (clk_tx_3),
    .clk_rx      (clk_rx_3),
    .clk_scan    (clk_lane[3]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:13]),
    .scan_out    (lane_scan_out[11:9]),
    .lane_id     (3'd3),
    .rst_tx_n    (rst_tx_n_3),
    .rst_rx_n    (rst_rx_n_3),
    .tx_data     (tx_data_3),
    .tx_valid    (tx_valid_3),
    .tx_spare    (tx_spare_3),
    .rx_data     (rx_data_3),
    .rx_valid    (rx_valid_3),
    .rx_spare    (rx_spare_3),
    .lane_reset  (lane_reset[3]),
    .lane_abandon(lane_abandon[3]),
    .lane_down   (lane_down[3]),
    .repair_pos  (repair_pos[3]),
    .send_kind   (send_kind[3]),
    .send_word   (send_word[3]),
    .recv_take   (recv_take[3]),
    .send_hold   (send_hold[3]),
    .recv_valid  (recv_valid[3]),
    .recv_flit   (recv_flit[3]),
    .ack_count   (ack_count[3]),
    .nack_valid  (nack_valid[3]),
    .nack_count  (nack_count[3]),
    .link_up     (link_up[3]),
    .init_done   (init_done[3]),
    .init_count  (init_count[3]),
    .init_abandon(init_abandon[3]),
    .far_depth   (far_depth[3]),
    .far_abandon (far_abandon[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_word    (cfg_word[3]),
    .popped_count(popped_count[3]),
    .skid_empty  (skid_empty[3])
  );

  ofb_lane u_lane_4 (
    .clk_core    (clk_lane[4]),
    .clk_tx      (clk_tx_4),
    .clk_rx      (clk_rx_4),
    .clk_scan    (clk_lane[4]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[18:16]),
    .scan_out    (lane_scan_out[14:12]),
    .lane_id     (3'd4),
    .rst_tx_n    (rst_tx_n_4),
    .rst_rx_n    (rst_rx_n_4),
    .tx_data     (tx_data_4),
    .tx_valid    (tx_valid_4),
    .tx_spare    (tx_spare_4),
    .rx_data     (rx_data_4),
    .rx_valid    (rx_valid_4),
    .rx_spare    (rx_spare_4),
    .lane_reset  (lane_reset[4]),
    .lane_abandon(lane_abandon[4]),
    .lane_down   (lane_down[4]),
    .repair_pos  (repair_pos[4]),
    .send_kind   (send_kind[4]),
    .send_word   (send_word[4]),
    .recv_take   (recv_take[4]),
    .send_hold   (send_hold[4]),
    .recv_valid  (recv_valid[4]),
    .recv_flit   (recv_flit[4]),
    .ack_count   (ack_count[4]),
    .nack_valid  (nack_valid[4]),
    .nack_count  (nack_count[4]),
    .link_up     (link_up[4]),
    .init_done   (init_done[4]),
    .init_count  (init_count[4]),
    .init_abandon(init_abandon[4]),
    .far_depth   (far_depth[4]),
    .far_abandon (far_abandon[4]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_word    (cfg_word[4]),
    .popped_count(popped_count[4]),
    .skid_empty  (skid_empty[4])
  );

  ofb_lane u_lane_5 (
    .clk_core    (clk_lane[5]),
    .clk_tx      (clk_tx_5),
    .clk_rx      (clk_rx_5),
    .clk_scan    (clk_lane[5]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[21:19]),
    .scan_out    (lane_scan_out[17:15]),
    .lane_id     (3'd5),
    .rst_tx_n    (rst_tx_n_5),
    .rst_rx_n    (rst_rx_n_5),
    .tx_data     (tx_data_5),
    .tx_valid    (tx_valid_5),
    .tx_spare    (tx_spare_5),
    .rx_data     (rx_data_5),
    .rx_valid    (rx_valid_5),
    .rx_spare    (rx_spare_5),
    .lane_reset  (lane_reset[5]),
    .lane_abandon(lane_abandon[5]),
    .lane_down   (lane_down[5]),
    .repair_pos  (repair_pos[5]),
    .send_kind   (send_kind[5]),
    .send_word   (send_word[5]),
    .recv_take   (recv_take[5]),
    .send_hold   (send_hold[5]),
    .recv_valid  (recv_valid[5]),
    .recv_flit   (recv_flit[5]),
    .ack_count   (ack_count[5]),
    .nack_valid  (nack_valid[5]),
    .nack_count  (nack_count[5]),
    .link_up     (link_up[5]),
    .init_done   (init_done[5]),
    .init_count  (init_count[5]),
    .init_abandon(init_abandon[5]),
    .far_depth   (far_depth[5]),
    .far_abandon (far_abandon[5]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_word    (cfg_word[5]),
    .popped_count(popped_count[5]),
    .skid_empty  (skid_empty[5])
  );

  ofb_lane u_lane_6 (
    .clk_core    (clk_lane[6]),
    .clk_tx      (clk_tx_6),
    .clk_rx      (clk_rx_6),
    .clk_scan    (clk_lane[6]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[24:22]),
    .scan_out    (lane_scan_out[20:18]),
    .lane_id     (3'd6),
    .rst_tx_n    (rst_tx_n_6),
    .rst_rx_n    (rst_rx_n_6),
    .tx_data     (tx_data_6),
    .tx_valid    (tx_valid_6),
    .tx_spare    (tx_spare_6),
    .rx_data     (rx_data_6),
    .rx_valid    (rx_valid_6),
    .rx_spare    (rx_spare_6),
    .lane_reset  (lane_reset[6]),
    .lane_abandon(lane_abandon[6]),
    .lane_down   (lane_down[6]),
    .repair_pos  (repair_pos[6]),
    .send_kind   (send_kind[6]),
    .send_word   (send_word[6]),
    .recv_take   (recv_take[6]),
    .send_hold   (send_hold[6]),
    .recv_valid  (recv_valid[6]),
    .recv_flit   (recv_flit[6]),
    .ack_count   (ack_count[6]),
    .nack_valid  (nack_valid[6]),
    .nack_count  (nack_count[6]),
    .link_up     (link_up[6]),
    .init_done   (init_done[6]),
    .init_count  (init_count[6]),
    .init_abandon(init_abandon[6]),
    .far_depth   (far_depth[6]),
    .far_abandon (far_abandon[6]),
    .cfg_valid   (cfg_valid[6]),
    .cfg_word    (cfg_word[6]),
    .popped_count(popped_count[6]),
    .skid_empty  (skid_empty[6])
  );

  ofb_lane u_lane_7 (
    .clk_core    (clk_lane[7]),
    .clk_tx      (clk_tx_7),
    .clk_rx      (clk_rx_7),
    .clk_scan    (clk_lane[7]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:25]),
    .scan_out    (lane_scan_out[23:21]),
    .lane_id     (3'd7),
    .rst_tx_n    (rst_tx_n_7),
    .rst_rx_n    (rst_rx_n_7),
    .tx_data     (tx_data_7),
    .tx_valid    (tx_valid_7),
    .tx_spare    (tx_spare_7),
    .rx_data     (rx_data_7),
    .rx_valid    (rx_valid_7),
    .rx_spare    (rx_spare_7),
    .lane_reset  (lane_reset[7]),
    .lane_abandon(lane_abandon[7]),
    .lane_down   (lane_down[7]),
    .repair_pos  (repair_pos[7]),
    .send_kind   (send_kind[7]),
    .send_word   (send_word[7]),
    .recv_take   (recv_take[7]),
    .send_hold   (send_hold[7]),
    .recv_valid  (recv_valid[7]),
    .recv_flit   (recv_flit[7]),
    .ack_count   (ack_count[7]),
    .nack_valid  (nack_valid[7]),
    .nack_count  (nack_count[7]),
    .link_up     (link_up[7]),
    .init_done   (init_done[7]),
    .init_count  (init_count[7]),
    .init_abandon(init_abandon[7]),
    .far_depth   (far_depth[7]),
    .far_abandon (far_abandon[7]),
    .cfg_valid   (cfg_valid[7]),
    .cfg_word    (cfg_word[7]),
    .popped_count(popped_count[7]),
    .skid_empty  (skid_empty[7])
  );

  // source ports
  // a port is flushed when a far core reset ends the lane-down episode of its
  // lane, so that a resend word of abandoned entries never crosses
  // Every port is flushed when that reset starts the hold of lane down, which
  // also drops every word on the transmit detour. A flit taken before the
  // reset was seen must not be sent after it.
  always_ff @(posedge clk_root) begin
    if (reset) begin
      source_flush_q <= 8'd0;
    end else begin
      source_flush_q <= source_flush | {8{hold_start}};
    end
  end

  assign source_reset = {8{reset}} | source_flush_q;

  ofb_src_port #(.SOURCE(0)) u_src_0 (
    .clk          (clk_root),
    .reset        (source_reset[0]),
    .src_data     (src_data[0]),
    .src_valid    (src_valid[0]),
    .src_ready    (src_ready[0]),
    .lane_mask    (source_mask[0]),
    .local_grant  (local_grant[0]),
    .take         (take[0]),
    .resend_load  (port_resend_load[0]),
    .resend_word  (port_resend_word[0]),
    .resend_active(port_resend_active[0]),
    .ready        (port_ready[0]),
    .offer_valid  (offer_valid[0]),
    .offer_resend (offer_resend[0]),
    .offer_word   (offer_word[0])
  );

  ofb_src_port #(.SOURCE(1)) u_src_1 (
    .clk          (clk_root),
    .reset        (source_reset[1]),
    .src_data     (src_data[1]),
    .src_valid    (src_valid[1]),
    .src_ready    (src_ready[1]),
    .lane_mask    (source_mask[1]),
    .local_grant  (local_grant[1]),
    .take         (take[1]),
    .resend_load  (port_resend_load[1]),
    .resend_word  (port_resend_word[1]),
    .resend_active(port_resend_active[1]),
    .ready        (port_ready[1]),
    .offer_valid  (offer_valid[1]),
    .offer_resend (offer_resend[1]),
    .offer_word   (offer_word[1])
  );

  ofb_src_port #(.SOURCE(2)) u_src_2 (
    .clk          (clk_root),
    .reset        (source_reset[2]),
    .src_data     (src_data[2]),
    .src_valid    (src_valid[2]),
    .src_ready    (src_ready[2]),
    .lane_mask    (source_mask[2]),
    .local_grant  (local_grant[2]),
    .take         (take[2]),
    .resend_load  (port_resend_load[2]),
    .resend_word  (port_resend_word[2]),
    .resend_active(port_resend_active[2]),
    .ready        (port_ready[2]),
    .offer_valid  (offer_valid[2]),
    .offer_resend (offer_resend[2]),
    .offer_word   (offer_word[2])
  );

  ofb_src_port #(.SOURCE(3)) u_src_3 (
    .clk          (clk_root),
    .reset        (source_reset[3]),
    .src_data     (src_data[3]),
    .src_valid    (src_valid[3]),
    .src_ready    (src_ready[3]),
    .lane_mask    (source_mask[3]),
    .local_grant  (local_grant[3]),
    .take         (take[3]),
    .resend_load  (port_resend_load[3]),
    .resend_word  (port_resend_word[3]),
    .resend_active(port_resend_active[3]),
    .ready        (port_ready[3]),
    .offer_valid  (offer_valid[3]),
    .offer_resend (offer_resend[3]),
    .offer_word   (offer_word[3])
  );

  ofb_src_port #(.SOURCE(4)) u_src_4 (
    .clk          (clk_root),
    .reset        (source_reset[4]),
    .src_data     (src_data[4]),
    .src_valid    (src_valid[4]),
    .src_ready    (src_ready[4]),
    .lane_mask    (source_mask[4]),
    .local_grant  (local_grant[4]),
    .take         (take[4]),
    .resend_load  (port_resend_load[4]),
    .resend_word  (port_resend_word[4]),
    .resend_active(port_resend_active[4]),
    .ready        (port_ready[4]),
    .offer_valid  (offer_valid[4]),
    .offer_resend (offer_resend[4]),
    .offer_word   (offer_word[4])
  );

  ofb_src_port #(.SOURCE(5)) u_src_5 (
    .clk          (clk_root),
    .reset        (source_reset[5]),
    .src_data     (src_data[5]),
    .src_valid    (src_valid[5]),
    .src_ready    (src_ready[5]),
    .lane_mask    (source_mask[5]),
    .local_grant  (local_grant[5]),
    .take         (take[5]),
    .resend_load  (port_resend_load[5]),
    .resend_word  (port_resend_word[5]),
    .resend_active(port_resend_active[5]),
    .ready        (port_ready[5]),
    .offer_valid  (offer_valid[5]),
    .offer_resend (offer_resend[5]),
    .offer_word   (offer_word[5])
  );

  ofb_src_port #(.SOURCE(6)) u_src_6 (
    .clk          (clk_root),
    .reset        (source_reset[6]),
    .src_data     (src_data[6]),
    .src_valid    (src_valid[6]),
    .src_ready    (src_ready[6]),
    .lane_mask    (source_mask[6]),
    .local_grant  (local_grant[6]),
    .take         (take[6]),
    .resend_load  (port_resend_load[6]),
    .resend_word  (port_resend_word[6]),
    .resend_active(port_resend_active[6]),
    .ready        (port_ready[6]),
    .offer_valid  (offer_valid[6]),
    .offer_resend (offer_resend[6]),
    .offer_word   (offer_word[6])
  );

  ofb_src_port #(.SOURCE(7)) u_src_7 (
    .clk          (clk_root),
    .reset        (source_reset[7]),
    .src_data     (src_data[7]),
    .src_valid    (src_valid[7]),
    .src_ready    (src_ready[7]),
    .lane_mask    (source_mask[7]),
    .local_grant  (local_grant[7]),
    .take         (take[7]),
    .resend_load  (port_resend_load[7]),
    .resend_word  (port_resend_word[7]),
    .resend_active(port_resend_active[7]),
    .ready        (port_ready[7]),
    .offer_valid  (offer_valid[7]),
    .offer_resend (offer_resend[7]),
    .offer_word   (offer_word[7])
  );

  // allocator and transmit crossbar
  ofb_send_alloc u_alloc (
    .clk           (clk_root),
    .reset         (reset),
    .send_hold     (send_hold),
    .ack_count     (ack_count),
    .far_depth     (far_depth),
    .send_kind     (send_kind),
    .send_word     (send_word),
    .send_count    (send_count),
    .write_count   (write_count),
    .send_enable   (send_enable),
    .control_enable(control_enable),
    .rewind        (rewind),
    .marker_pending(marker_pending),
    .marker_count  (marker_count),
    .resend_flit   (resend_flit),
    .resend_good   (resend_good),
    .grant_resend  (grant_resend),
    .grant_marker  (grant_marker),
    .cross_new     (cross_new),
    .cross_resend  (cross_resend),
    .cross_word    (cross_word),
    .port_ready    (port_ready),
    .offer_valid   (offer_valid),
    .offer_word    (offer_word),
    .local_grant   (local_grant),
    .take          (take),
    .source_mask   (source_mask),
    .source_reset  (source_reset),
    .config_send   (config_send),
    .config_fields (config_fields)
  );

  // replay controllers
  ofb_replay_ctrl u_replay_0 (
    .clk               (clk_replay),
    .reset             (reset),
    .ack_count         (ack_count[0]),
    .nack_valid        (nack_valid[0]),
    .nack_count        (nack_count[0]),
    .link_up           (link_up[0]),
    .init_done         (init_done[0]),
    .init_count        (init_count[0]),
    .init_abandon      (init_abandon[0]),
    .lane_down         (lane_down[0]),
    .down_start        (down_start[0]),
    .down_count        (down_count[0]),
    .down_abandon      (down_abandon[0]),
    .grant_resend      (grant_resend[0]),
    .grant_marker      (grant_marker[0]),
    .cross_new         (cross_new[0]),
    .cross_resend      (cross_resend[0]),
    .cross_word        (cross_word[0]),
    .send_count        (send_count[0]),
    .write_count       (write_count[0]),
    .send_enable       (send_enable[0]),
    .control_enable    (control_enable[0]),
    .rewind            (rewind[0]),
    .marker_pending    (marker_pending[0]),
    .marker_count      (marker_count[0]),
    .resend_flit       (resend_flit[0]),
    .resend_good       (resend_good[0]),
    .port_resend_valid (offer_resend[0]),
    .port_resend_load  (port_resend_load[0]),
    .port_resend_word  (port_resend_word[0]),
    .port_resend_active(port_resend_active[0]),
    .down_done         (down_done[0])
  );

  ofb_replay_ctrl u_replay_1 (
    .clk               (clk_replay),
    .reset             (reset),
    .ack_count         (ack_count[1]),
    .nack_valid        (nack_valid[1]),
    .nack_count        (nack_count[1]),
    .link_up           (link_up[1]),
    .init_done         (init_done[1]),
    .init_count        (init_count[1]),
    .init_abandon      (init_abandon[1]),
    .lane_down         (lane_down[1]),
    .down_start        (down_start[1]),
    .down_count        (down_count[1]),
    .down_abandon      (down_abandon[1]),
    .grant_resend      (grant_resend[1]),
    .grant_marker      (grant_marker[1]),
    .cross_new         (cross_new[1]),
    .cross_resend      (cross_resend[1]),
    .cross_word        (cross_word[1]),
    .send_count        (send_count[1]),
    .write_count       (write_count[1]),
    .send_enable       (send_enable[1]),
    .control_enable    (control_enable[1]),
    .rewind            (rewind[1]),
    .marker_pending    (marker_pending[1]),
    .marker_count      (marker_count[1]),
    .resend_flit       (resend_flit[1]),
    .resend_good       (resend_good[1]),
    .port_resend_valid (offer_resend[1]),
    .port_resend_load  (port_resend_load[1]),
    .port_resend_word  (port_resend_word[1]),
    .port_resend_active(port_resend_active[1]),
    .down_done         (down_done[1])
  );

  ofb_replay_ctrl u_replay_2 (
    .clk               (clk_replay),
    .reset             (reset),
    .ack_count         (ack_count[2]),
    .nack_valid        (nack_valid[2]),
    .nack_count        (nack_count[2]),
    .link_up           (link_up[2]),
    .init_done         (init_done[2]),
    .init_count        (init_count[2]),
    .init_abandon      (init_abandon[2]),
    .lane_down         (lane_down[2]),
    .down_start        (down_start[2]),
    .down_count        (down_count[2]),
    .down_abandon      (down_abandon[2]),
    .grant_resend      (grant_resend[2]),
    .grant_marker      (grant_marker[2]),
    .cross_new         (cross_new[2]),
    .cross_resend      (cross_resend[2]),
    .cross_word        (cross_word[2]),
    .send_count        (send_count[2]),
    .write_count       (write_count[2]),
    .send_enable       (send_enable[2]),
    .control_enable    (control_enable[2]),
    .rewind            (rewind[2]),
    .marker_pending    (marker_pending[2]),
    .marker_count      (marker_count[2]),
    .resend_flit       (resend_flit[2]),
    .resend_good       (resend_good[2]),
    .port_resend_valid (offer_resend[2]),
    .port_resend_load  (port_resend_load[2]),
    .port_resend_word  (port_resend_word[2]),
    .port_resend_active(port_resend_active[2]),
    .down_done         (down_done[2])
  );

  ofb_replay_ctrl u_replay_3 (
    .clk               (clk_replay),
    .reset             (reset),
    .ack_count         (ack_count[3]),
    .nack_valid        (nack_valid[3]),
    .nack_count        (nack_count[3]),
    .link_up           (link_up[3]),
    .init_done         (init_done[3]),
    .init_count        (init_count[3]),
    .init_abandon      (init_abandon[3]),
    .lane_down         (lane_down[3]),
    .down_start        (down_start[3]),
    .down_count        (down_count[3]),
    .down_abandon      (down_abandon[3]),
    .grant_resend      (grant_resend[3]),
    .grant_marker      (grant_marker[3]),
    .cross_new         (cross_new[3]),
    .cross_resend      (cross_resend[3]),
    .cross_word        (cross_word[3]),
    .send_count        (send_count[3]),
    .write_count       (write_count[3]),
    .send_enable       (send_enable[3]),
    .control_enable    (control_enable[3]),
    .rewind            (rewind[3]),
    .marker_pending    (marker_pending[3]),
    .marker_count      (marker_count[3]),
    .resend_flit       (resend_flit[3]),
    .resend_good       (resend_good[3]),
    .port_resend_valid (offer_resend[3]),
    .port_resend_load  (port_resend_load[3]),
    .port_resend_word  (port_resend_word[3]),
    .port_resend_active(port_resend_active[3]),
    .down_done         (down_done[3])
  );

  ofb_replay_ctrl u_replay_4 (
    .clk               (clk_replay),
    .reset             (reset),
    .ack_count         (ack_count[4]),
    .nack_valid        (nack_valid[4]),
    .nack_count        (nack_count[4]),
    .link_up           (link_up[4]),
    .init_done         (init_done[4]),
    .init_count        (init_count[4]),
    .init_abandon      (init_abandon[4]),
    .lane_down         (lane_down[4]),
    .down_start        (down_start[4]),
    .down_count        (down_count[4]),
    .down_abandon      (down_abandon[4]),
    .grant_resend      (grant_resend[4]),
    .grant_marker      (grant_marker[4]),
    .cross_new         (cross_new[4]),
    .cross_resend      (cross_resend[4]),
    .cross_word        (cross_word[4]),
    .send_count        (send_count[4]),
    .write_count       (write_count[4]),
    .send_enable       (send_enable[4]),
    .control_enable    (control_enable[4]),
    .rewind            (rewind[4]),
    .marker_pending    (marker_pending[4]),
    .marker_count      (marker_count[4]),
    .resend_flit       (resend_flit[4]),
    .resend_good       (resend_good[4]),
    .port_resend_valid (offer_resend[4]),
    .port_resend_load  (port_resend_load[4]),
    .port_resend_word  (port_resend_word[4]),
    .port_resend_active(port_resend_active[4]),
    .down_done         (down_done[4])
  );

  ofb_replay_ctrl u_replay_5 (
    .clk               (clk_replay),
    .reset             (reset),
    .ack_count         (ack_count[5]),
    .nack_valid        (nack_valid[5]),
    .nack_count        (nack_count[5]),
    .link_up           (link_up[5]),
    .init_done         (init_done[5]),
    .init_count        (init_count[5]),
    .init_abandon      (init_abandon[5]),
    .lane_down         (lane_down[5]),
    .down_start        (down_start[5]),
    .down_count        (down_count[5]),
    .down_abandon      (down_abandon[5]),
    .grant_resend      (grant_resend[5]),
    .grant_marker      (grant_marker[5]),
    .cross_new         (cross_new[5]),
    .cross_resend      (cross_resend[5]),
    .cross_word        (cross_word[5]),
    .send_count        (send_count[5]),
    .write_count       (write_count[5]),
    .send_enable       (send_enable[5]),
    .control_enable    (control_enable[5]),
    .rewind            (rewind[5]),
    .marker_pending    (marker_pending[5]),
    .marker_count      (marker_count[5]),
    .resend_flit       (resend_flit[5]),
    .resend_good       (resend_good[5]),
    .port_resend_valid (offer_resend[5]),
    .port_resend_load  (port_resend_load[5]),
    .port_resend_word  (port_resend_word[5]),
    .port_resend_active(port_resend_active[5]),
    .down_done         (down_done[5])
  );

  ofb_replay_ctrl u_replay_6 (
    .clk               (clk_replay),
    .reset             (reset),
    .ack_count         (ack_count[6]),
    .nack_valid        (nack_valid[6]),
    .nack_count        (nack_count[6]),
    .link_up           (link_up[6]),
    .init_done         (init_done[6]),
    .init_count        (init_count[6]),
    .init_abandon      (init_abandon[6]),
    .lane_down         (lane_down[6]),
    .down_start        (down_start[6]),
    .down_count        (down_count[6]),
    .down_abandon      (down_abandon[6]),
    .grant_resend      (grant_resend[6]),
    .grant_marker      (grant_marker[6]),
    .cross_new         (cross_new[6]),
    .cross_resend      (cross_resend[6]),
    .cross_word        (cross_word[6]),
    .send_count        (send_count[6]),
    .write_count       (write_count[6]),
    .send_enable       (send_enable[6]),
    .control_enable    (control_enable[6]),
    .rewind            (rewind[6]),
    .marker_pending    (marker_pending[6]),
    .marker_count      (marker_count[6]),
    .resend_flit       (resend_flit[6]),
    .resend_good       (resend_good[6]),
    .port_resend_valid (offer_resend[6]),
    .port_resend_load  (port_resend_load[6]),
    .port_resend_word  (port_resend_word[6]),
    .port_resend_active(port_resend_active[6]),
    .down_done         (down_done[6])
  );

  ofb_replay_ctrl u_replay_7 (
    .clk               (clk_replay),
    .reset             (reset),
    .ack_count         (ack_count[7]),
    .nack_valid        (nack_valid[7]),
    .nack_count        (nack_count[7]),
    .link_up           (link_up[7]),
    .init_done         (init_done[7]),
    .init_count        (init_count[7]),
    .init_abandon      (init_abandon[7]),
    .lane_down         (lane_down[7]),
    .down_start        (down_start[7]),
    .down_count        (down_count[7]),
    .down_abandon      (down_abandon[7]),
    .grant_resend      (grant_resend[7]),
    .grant_marker      (grant_marker[7]),
    .cross_new         (cross_new[7]),
    .cross_resend      (cross_resend[7]),
    .cross_word        (cross_word[7]),
    .send_count        (send_count[7]),
    .write_count       (write_count[7]),
    .send_enable       (send_enable[7]),
    .control_enable    (control_enable[7]),
    .rewind            (rewind[7]),
    .marker_pending    (marker_pending[7]),
    .marker_count      (marker_count[7]),
    .resend_flit       (resend_flit[7]),
    .resend_good       (resend_good[7]),
    .port_resend_valid (offer_resend[7]),
    .port_resend_load  (port_resend_load[7]),
    .port_resend_word  (port_resend_word[7]),
    .port_resend_active(port_resend_active[7]),
    .down_done         (down_done[7])
  );

  // configuration decoder and lane states
  ofb_lane_ctrl u_lane_ctrl (
    .clk               (clk_root),
    .reset             (reset),
    .cfg_valid         (cfg_valid),
    .cfg_word          (cfg_word),
    .link_up           (link_up),
    .popped_count      (popped_count),
    .skid_empty        (skid_empty),
    .queue_empty       (queue_empty),
    .down_done         (down_done),
    .far_abandon       (far_abandon),
    .lane_reset        (lane_reset),
    .lane_abandon      (lane_abandon),
    .lane_down         (lane_down),
    .repair_pos        (repair_pos),
    .lane_gate_enable  (lane_gate_enable),
    .replay_gate_enable(replay_gate_enable),
    .stage_gate_enable (stage_gate_enable),
    .source_mask       (source_mask),
    .down_start        (down_start),
    .down_count        (down_count),
    .down_abandon      (down_abandon),
    .source_flush      (source_flush),
    .hold_start        (hold_start),
    .config_send       (config_send),
    .config_fields     (config_fields),
    .receive_clear     (receive_clear)
  );

  // abandon clear, registered at the center before its wide fanout
  logic abandon_clear_q;

  always_ff @(posedge clk_root) begin
    if (reset) begin
      abandon_clear_q <= 1'b0;
    end else begin
      abandon_clear_q <= receive_clear;
    end
  end

  // no delivery or wakeup is given from the edge at which the reset asserts
  logic wake_given;

  assign wake_valid = wake_given & ~reset;

  // receive path
  ofb_recv_path u_recv (
    .clk            (clk_root),
    .clk_stage      (clk_stage),
    .reset          (reset),
    .clear          (abandon_clear_q),
    .lane_recv_valid(recv_valid),
    .lane_recv_flit (recv_flit),
    .lane_recv_take (recv_take),
    .queue_empty    (queue_empty),
    .col_data       (col_data),
    .col_valid      (col_valid),
    .col_credit     (col_credit),
    .wake_slot      (wake_slot),
    .wake_valid     (wake_given)
  );

endmodule
