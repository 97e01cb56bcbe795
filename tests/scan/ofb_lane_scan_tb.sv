`timescale 1ns/1ps

module ofb_lane_scan_tb;

  localparam int CHAINS = 3;
  localparam int EXTRA_CYCLES = 256;
  localparam time HALF_PERIOD = 5ns;

  logic        clk_scan = 1'b0;
  logic [2:0]  scan_in = '0;
  logic [2:0]  scan_out;

  logic [87:0] tx_data;
  logic        tx_valid;
  logic        tx_spare;
  logic        send_hold;
  logic        recv_valid;
  logic [71:0] recv_flit;
  logic [7:0]  ack_count;
  logic        nack_valid;
  logic [7:0]  nack_count;
  logic        link_up;
  logic        init_done;
  logic [7:0]  init_count;
  logic        init_abandon;
  logic [4:0]  far_depth;
  logic        far_abandon;
  logic        cfg_valid;
  logic [39:0] cfg_word;
  logic [7:0]  popped_count;
  logic        skid_empty;

  // shift mode: the top's root mux puts clk_scan on clk_core, and the lane's
  // own muxes take it for the transmit and receive registers
  ofb_lane dut (
    .clk_core    (clk_scan),
    .clk_tx      (1'b0),
    .clk_rx      (1'b0),
    .clk_scan    (clk_scan),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .lane_id     (3'd0),
    .rst_tx_n    (1'b1),
    .rst_rx_n    (1'b1),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .tx_spare    (tx_spare),
    .rx_data     ('0),
    .rx_valid    (1'b0),
    .rx_spare    (1'b0),
    .lane_reset  (1'b0),
    .lane_abandon(1'b0),
    .lane_down   (1'b0),
    .repair_pos  (7'd127),
    .send_kind   (2'd0),
    .send_word   ('0),
    .recv_take   (1'b0),
    .send_hold   (send_hold),
    .recv_valid  (recv_valid),
    .recv_flit   (recv_flit),
    .ack_count   (ack_count),
    .nack_valid  (nack_valid),
    .nack_count  (nack_count),
    .link_up     (link_up),
    .init_done   (init_done),
    .init_count  (init_count),
    .init_abandon(init_abandon),
    .far_depth   (far_depth),
    .far_abandon (far_abandon),
    .cfg_valid   (cfg_valid),
    .cfg_word    (cfg_word),
    .popped_count(popped_count),
    .skid_empty  (skid_empty)
  );

  always #HALF_PERIOD clk_scan = ~clk_scan;

  int unsigned length [CHAINS];
  bit          pattern [CHAINS][$];
  int unsigned errors [CHAINS];
  int unsigned checked [CHAINS];

  initial begin
    int unsigned cycles;
    int unsigned failed;

    // chain lengths from the stitch report
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += EXTRA_CYCLES;

    // shift a random pattern into every chain at once
    // Every SDFH stores SI and drives QN, so a chain of odd length returns
    // the pattern inverted.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk_scan);
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          bit expected;
          expected = pattern[chain][cycle + 1 - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < EXTRA_CYCLES) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift failed");
      $display("SCAN FAIL");
      $finish;
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
