`timescale 1ns/1ps

module ofb_top_xprop_tb;

  import ofb_xprop_pkg::*;

  localparam int LANES = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LINK_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic             clk_core = 1'b0;
  logic             clk_scan = 1'b0;
  logic [LANES-1:0] clk_tx = '0;
  logic [LANES-1:0] clk_rx = '0;
  logic             rst_core_n = 1'b0;
  logic [LANES-1:0] rst_tx_n = '0;
  logic [LANES-1:0] rst_rx_n = '0;

  logic [27:0]      scan_out;
  logic [87:0]      tx_data [LANES];
  logic [LANES-1:0] tx_valid;
  logic [LANES-1:0] tx_spare;
  logic [LANES-1:0] src_ready;
  logic [71:0]      col_data [LANES];
  logic [LANES-1:0] col_valid;
  logic [4:0]       wake_slot;
  logic             wake_valid;

  // every other input is held still: no source offers a flit, no collector
  // returns a credit, and the receive wires carry the all-zero idle word
  ofb_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_scan     (clk_scan),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (28'd0),
    .scan_out     (scan_out),
    .clk_tx_0     (clk_tx[0]),
    .rst_tx_n_0   (rst_tx_n[0]),
    .tx_data_0    (tx_data[0]),
    .tx_valid_0   (tx_valid[0]),
    .tx_spare_0   (tx_spare[0]),
    .clk_rx_0     (clk_rx[0]),
    .rst_rx_n_0   (rst_rx_n[0]),
    .rx_data_0    (88'd0),
    .rx_valid_0   (1'b0),
    .rx_spare_0   (1'b0),
    .clk_tx_1     (clk_tx[1]),
    .rst_tx_n_1   (rst_tx_n[1]),
    .tx_data_1    (tx_data[1]),
    .tx_valid_1   (tx_valid[1]),
    .tx_spare_1   (tx_spare[1]),
    .clk_rx_1     (clk_rx[1]),
    .rst_rx_n_1   (rst_rx_n[1]),
    .rx_data_1    (88'd0),
    .rx_valid_1   (1'b0),
    .rx_spare_1   (1'b0),
    .clk_tx_2     (clk_tx[2]),
    .rst_tx_n_2   (rst_tx_n[2]),
    .tx_data_2    (tx_data[2]),
    .tx_valid_2   (tx_valid[2]),
    .tx_spare_2   (tx_spare[2]),
    .clk_rx_2     (clk_rx[2]),
    .rst_rx_n_2   (rst_rx_n[2]),
    .rx_data_2    (88'd0),
    .rx_valid_2   (1'b0),
    .rx_spare_2   (1'b0),
    .clk_tx_3     (clk_tx[3]),
    .rst_tx_n_3   (rst_tx_n[3]),
    .tx_data_3    (tx_data[3]),
    .tx_valid_3   (tx_valid[3]),
    .tx_spare_3   (tx_spare[3]),
    .clk_rx_3     (clk_rx[3]),
    .rst_rx_n_3   (rst_rx_n[3]),
    .rx_data_3    (88'd0),
    .rx_valid_3   (1'b0),
    .rx_spare_3   (1'b0),
    .clk_tx_4     (clk_tx[4]),
    .rst_tx_n_4   (rst_tx_n[4]),
    .tx_data_4    (tx_data[4]),
    .tx_valid_4   (tx_valid[4]),
    .tx_spare_4   (tx_spare[4]),
    .clk_rx_4     (clk_rx[4]),
    .rst_rx_n_4   (rst_rx_n[4]),
    .rx_data_4    (88'd0),
    .rx_valid_4   (1'b0),
    .rx_spare_4   (1'b0),
    .clk_tx_5     (clk_tx[5]),
    .rst_tx_n_5   (rst_tx_n[5]),
    .tx_data_5    (tx_data[5]),
    .tx_valid_5   (tx_valid[5]),
    .tx_spare_5   (tx_spare[5]),
    .clk_rx_5     (clk_rx[5]),
    .rst_rx_n_5   (rst_rx_n[5]),
    .rx_data_5    (88'd0),
    .rx_valid_5   (1'b0),
    .rx_spare_5   (1'b0),
    .clk_tx_6     (clk_tx[6]),
    .rst_tx_n_6   (rst_tx_n[6]),
    .tx_data_6    (tx_data[6]),
    .tx_valid_6   (tx_valid[6]),
    .tx_spare_6   (tx_spare[6]),
    .clk_rx_6     (clk_rx[6]),
    .rst_rx_n_6   (rst_rx_n[6]),
    .rx_data_6    (88'd0),
    .rx_valid_6   (1'b0),
    .rx_spare_6   (1'b0),
    .clk_tx_7     (clk_tx[7]),
    .rst_tx_n_7   (rst_tx_n[7]),
    .tx_data_7    (tx_data[7]),
    .tx_valid_7   (tx_valid[7]),
    .tx_spare_7   (tx_spare[7]),
    .clk_rx_7     (clk_rx[7]),
    .rst_rx_n_7   (rst_rx_n[7]),
    .rx_data_7    (88'd0),
    .rx_valid_7   (1'b0),
    .rx_spare_7   (1'b0),
    .src_data_0   (72'd0),
    .src_valid_0  (1'b0),
    .src_ready_0  (src_ready[0]),
    .col_data_0   (col_data[0]),
    .col_valid_0  (col_valid[0]),
    .col_credit_0 (1'b0),
    .src_data_1   (72'd0),
    .src_valid_1  (1'b0),
    .src_ready_1  (src_ready[1]),
    .col_data_1   (col_data[1]),
    .col_valid_1  (col_valid[1]),
    .col_credit_1 (1'b0),
    .src_data_2   (72'd0),
    .src_valid_2  (1'b0),
    .src_ready_2  (src_ready[2]),
    .col_data_2   (col_data[2]),
    .col_valid_2  (col_valid[2]),
    .col_credit_2 (1'b0),
    .src_data_3   (72'd0),
    .src_valid_3  (1'b0),
    .src_ready_3  (src_ready[3]),
    .col_data_3   (col_data[3]),
    .col_valid_3  (col_valid[3]),
    .col_credit_3 (1'b0),
    .src_data_4   (72'd0),
    .src_valid_4  (1'b0),
    .src_ready_4  (src_ready[4]),
    .col_data_4   (col_data[4]),
    .col_valid_4  (col_valid[4]),
    .col_credit_4 (1'b0),
    .src_data_5   (72'd0),
    .src_valid_5  (1'b0),
    .src_ready_5  (src_ready[5]),
    .col_data_5   (col_data[5]),
    .col_valid_5  (col_valid[5]),
    .col_credit_5 (1'b0),
    .src_data_6   (72'd0),
    .src_valid_6  (1'b0),
    .src_ready_6  (src_ready[6]),
    .col_data_6   (col_data[6]),
    .col_valid_6  (col_valid[6]),
    .col_credit_6 (1'b0),
    .src_data_7   (72'd0),
    .src_valid_7  (1'b0),
    .src_ready_7  (src_ready[7]),
    .col_data_7   (col_data[7]),
    .col_valid_7  (col_valid[7]),
    .col_credit_7 (1'b0),
    .wake_slot    (wake_slot),
    .wake_valid   (wake_valid)
  );

  // clocks
  // Every 941 ps clock runs at its own fixed phase, so that no edge of one
  // meets an edge of another or the sampling edge.
  initial begin
    #1.000;
    forever begin
      clk_core = 1'b1;
      #0.470;
      clk_core = 1'b0;
      #0.471;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : link_clocks
    initial begin
      #(1.130 + 0.047 * lane);
      forever begin
        clk_tx[lane] = 1'b1;
        #0.470;
        clk_tx[lane] = 1'b0;
        #0.471;
      end
    end

    initial begin
      #(1.290 + 0.049 * lane);
      forever begin
        clk_rx[lane] = 1'b1;
        #0.470;
        clk_rx[lane] = 1'b0;
        #0.471;
      end
    end
  end

  always #5 clk_scan = ~clk_scan;

  // resets, each at its minimum length
  bit             core_released;
  bit [LANES-1:0] tx_released;
  bit [LANES-1:0] rx_released;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_released = 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : link_resets
    initial begin
      repeat (LINK_RESET_CYCLES) @(posedge clk_tx[lane]);
      @(negedge clk_tx[lane]);
      rst_tx_n[lane] = 1'b1;
      tx_released[lane] = 1'b1;
    end

    initial begin
      repeat (LINK_RESET_CYCLES) @(posedge clk_rx[lane]);
      @(negedge clk_rx[lane]);
      rst_rx_n[lane] = 1'b1;
      rx_released[lane] = 1'b1;
    end
  end

  // outputs, sampled between edges once every reset has ended
  output_monitor monitor = new();

  initial begin
    int unsigned failed;

    wait (core_released && (&tx_released) && (&rx_released));
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      monitor.observe("wake_valid", wake_valid, $bits(wake_valid));
      // scan_out carries chain data only in shift mode, and a chain may end
      // on a register without a reset, so it is reported but not judged
      monitor.observe("scan_out", scan_out, $bits(scan_out), "scan_mode", 1'b0);
      for (int lane = 0; lane < LANES; lane++) begin
        monitor.observe($sformatf("src_ready_%0d", lane), src_ready[lane], 1);
        monitor.observe($sformatf("col_valid_%0d", lane), col_valid[lane], 1);
        monitor.observe($sformatf("tx_valid_%0d", lane), tx_valid[lane], 1);
        monitor.observe($sformatf("tx_spare_%0d", lane), tx_spare[lane], 1);
        // every word on the link is checked by the far end, idle ones too,
        // so the whole transmit word counts as control
        monitor.observe($sformatf("tx_data_%0d", lane), tx_data[lane], $bits(tx_data[lane]));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        monitor.observe($sformatf("col_data_%0d", lane), col_data[lane], $bits(col_data[lane]),
                        $sformatf("col_valid_%0d", lane), col_valid[lane]);
      end
      monitor.observe("wake_slot", wake_slot, $bits(wake_slot), "wake_valid", wake_valid);
    end

    // verdict
    failed = monitor.report(CHECK_CYCLES);
    if (failed != 0) begin
      $error("%0d outputs unknown after reset", failed);
      $display("FAIL");
      $finish;
    end
    $display("PASS");
    $finish;
  end

endmodule
