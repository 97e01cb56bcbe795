// the far-die model behind the design's port list, compiled in place of rtl/ to run the bench against the model.
module ofb_top (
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

  logic [89:0] tx_wires [8];
  logic [8:0]  tx_tags [8];
  logic [89:0] rx_wires [8];
  logic [71:0] src_data [8];
  logic [71:0] col_data [8];

  assign scan_out = '0;
  assign {tx_spare_0, tx_valid_0, tx_data_0} = tx_wires[0];
  assign rx_wires[0] = {rx_spare_0, rx_valid_0, rx_data_0};
  assign src_data[0] = src_data_0;
  assign col_data_0 = col_data[0];
  assign {tx_spare_1, tx_valid_1, tx_data_1} = tx_wires[1];
  assign rx_wires[1] = {rx_spare_1, rx_valid_1, rx_data_1};
  assign src_data[1] = src_data_1;
  assign col_data_1 = col_data[1];
  assign {tx_spare_2, tx_valid_2, tx_data_2} = tx_wires[2];
  assign rx_wires[2] = {rx_spare_2, rx_valid_2, rx_data_2};
  assign src_data[2] = src_data_2;
  assign col_data_2 = col_data[2];
  assign {tx_spare_3, tx_valid_3, tx_data_3} = tx_wires[3];
  assign rx_wires[3] = {rx_spare_3, rx_valid_3, rx_data_3};
  assign src_data[3] = src_data_3;
  assign col_data_3 = col_data[3];
  assign {tx_spare_4, tx_valid_4, tx_data_4} = tx_wires[4];
  assign rx_wires[4] = {rx_spare_4, rx_valid_4, rx_data_4};
  assign src_data[4] = src_data_4;
  assign col_data_4 = col_data[4];
  assign {tx_spare_5, tx_valid_5, tx_data_5} = tx_wires[5];
  assign rx_wires[5] = {rx_spare_5, rx_valid_5, rx_data_5};
  assign src_data[5] = src_data_5;
  assign col_data_5 = col_data[5];
  assign {tx_spare_6, tx_valid_6, tx_data_6} = tx_wires[6];
  assign rx_wires[6] = {rx_spare_6, rx_valid_6, rx_data_6};
  assign src_data[6] = src_data_6;
  assign col_data_6 = col_data[6];
  assign {tx_spare_7, tx_valid_7, tx_data_7} = tx_wires[7];
  assign rx_wires[7] = {rx_spare_7, rx_valid_7, rx_data_7};
  assign src_data[7] = src_data_7;
  assign col_data_7 = col_data[7];

  ofb_far_die model (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_tx         ({clk_tx_7, clk_tx_6, clk_tx_5, clk_tx_4, clk_tx_3, clk_tx_2, clk_tx_1, clk_tx_0}),
    .rst_tx_n       ({rst_tx_n_7, rst_tx_n_6, rst_tx_n_5, rst_tx_n_4, rst_tx_n_3, rst_tx_n_2, rst_tx_n_1, rst_tx_n_0}),
    .clk_rx         ({clk_rx_7, clk_rx_6, clk_rx_5, clk_rx_4, clk_rx_3, clk_rx_2, clk_rx_1, clk_rx_0}),
    .rst_rx_n       ({rst_rx_n_7, rst_rx_n_6, rst_rx_n_5, rst_rx_n_4, rst_rx_n_3, rst_rx_n_2, rst_rx_n_1, rst_rx_n_0}),
    // the bench's own far die checks the words of this copy
    .strict         (1'b0),
    .tx_wires       (tx_wires),
    .tx_credit_tag  (tx_tags),
    .rx_wires       (rx_wires),
    .rx_corrupt     (8'd0),
    .src_data       (src_data),
    .src_valid      ({src_valid_7, src_valid_6, src_valid_5, src_valid_4, src_valid_3, src_valid_2, src_valid_1, src_valid_0}),
    .src_ready      ({src_ready_7, src_ready_6, src_ready_5, src_ready_4, src_ready_3, src_ready_2, src_ready_1, src_ready_0}),
    .col_data       (col_data),
    .col_valid      ({col_valid_7, col_valid_6, col_valid_5, col_valid_4, col_valid_3, col_valid_2, col_valid_1, col_valid_0}),
    .col_credit     ({col_credit_7, col_credit_6, col_credit_5, col_credit_4, col_credit_3, col_credit_2, col_credit_1, col_credit_0}),
    .wake_slot      (wake_slot),
    .wake_valid     (wake_valid),
    .command_valid  (1'b0),
    .command_opcode (4'd0),
    .command_lane   (3'd0),
    .command_repair (7'd0),
    .link_up        (),
    .lane_active    (),
    .lane_down      (),
    .bad_words      ()
  );

endmodule
