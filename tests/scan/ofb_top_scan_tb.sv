`timescale 1ns/1ps

module ofb_top_scan_tb;

  localparam int CHAINS = 28;
  localparam int EXTRA_CYCLES = 256;
  localparam time HALF_PERIOD = 5ns;

  logic        clk_scan = 1'b0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;

  // shift mode: the root mux puts clk_scan on the trunk, every gate is held
  // open by scan_en, and each lane's own muxes take clk_scan for its
  // transmit and receive registers
  // the other outputs are left open
  ofb_top dut (
    .clk_core      (1'b0),
    .rst_core_n    (1'b1),
    .clk_scan      (clk_scan),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_tx_0    (1'b0),
    .rst_tx_n_0  (1'b1),
    .clk_rx_0    (1'b0),
    .rst_rx_n_0  (1'b1),
    .rx_data_0   ('0),
    .rx_valid_0  (1'b0),
    .rx_spare_0  (1'b0),
    .src_data_0  ('0),
    .src_valid_0 (1'b0),
    .col_credit_0(1'b0),
    .clk_tx_1    (1'b0),
    .rst_tx_n_1  (1'b1),
    .clk_rx_1    (1'b0),
    .rst_rx_n_1  (1'b1),
    .rx_data_1   ('0),
    .rx_valid_1  (1'b0),
    .rx_spare_1  (1'b0),
    .src_data_1  ('0),
    .src_valid_1 (1'b0),
    .col_credit_1(1'b0),
    .clk_tx_2    (1'b0),
    .rst_tx_n_2  (1'b1),
    .clk_rx_2    (1'b0),
    .rst_rx_n_2  (1'b1),
    .rx_data_2   ('0),
    .rx_valid_2  (1'b0),
    .rx_spare_2  (1'b0),
    .src_data_2  ('0),
    .src_valid_2 (1'b0),
    .col_credit_2(1'b0),
    .clk_tx_3    (1'b0),
    .rst_tx_n_3  (1'b1),
    .clk_rx_3    (1'b0),
    .rst_rx_n_3  (1'b1),
    .rx_data_3   ('0),
    .rx_valid_3  (1'b0),
    .rx_spare_3  (1'b0),
    .src_data_3  ('0),
    .src_valid_3 (1'b0),
    .col_credit_3(1'b0),
    .clk_tx_4    (1'b0),
    .rst_tx_n_4  (1'b1),
    .clk_rx_4    (1'b0),
    .rst_rx_n_4  (1'b1),
    .rx_data_4   ('0),
    .rx_valid_4  (1'b0),
    .rx_spare_4  (1'b0),
    .src_data_4  ('0),
    .src_valid_4 (1'b0),
    .col_credit_4(1'b0),
    .clk_tx_5    (1'b0),
    .rst_tx_n_5  (1'b1),
    .clk_rx_5    (1'b0),
    .rst_rx_n_5  (1'b1),
    .rx_data_5   ('0),
    .rx_valid_5  (1'b0),
    .rx_spare_5  (1'b0),
    .src_data_5  ('0),
    .src_valid_5 (1'b0),
    .col_credit_5(1'b0),
    .clk_tx_6    (1'b0),
    .rst_tx_n_6  (1'b1),
    .clk_rx_6    (1'b0),
    .rst_rx_n_6  (1'b1),
    .rx_data_6   ('0),
    .rx_valid_6  (1'b0),
    .rx_spare_6  (1'b0),
    .src_data_6  ('0),
    .src_valid_6 (1'b0),
    .col_credit_6(1'b0),
    .clk_tx_7    (1'b0),
    .rst_tx_n_7  (1'b1),
    .clk_rx_7    (1'b0),
    .rst_rx_n_7  (1'b1),
    .rx_data_7   ('0),
    .rx_valid_7  (1'b0),
    .rx_spare_7  (1'b0),
    .src_data_7  ('0),
    .src_valid_7 (1'b0),
    .col_credit_7(1'b0)
  );

  always #HALF_PERIOD clk_scan = ~clk_scan;

  int unsigned length [CHAINS];
  int unsigned inversions [CHAINS];
  bit          pattern [CHAINS][$];
  int unsigned errors [CHAINS];
  int unsigned checked [CHAINS];

  initial begin
    int unsigned cycles;
    int unsigned failed;

    // chain lengths in shifts, and the number of flops that invert, from
    // the stitch reports: a lane's chain has the top's register at its end,
    // which adds a shift and does not invert
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_inversions_%0d=%%d", chain), inversions[chain])) begin
        $fatal(1, "no inversion count for chain %0d", chain);
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += EXTRA_CYCLES;

    // shift a random pattern into every chain at once
    // Every stitched SDFH stores SI and drives QN, so a chain with an odd
    // number of them returns the pattern inverted.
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
          expected = pattern[chain][cycle + 1 - length[chain]] ^ inversions[chain][0];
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
