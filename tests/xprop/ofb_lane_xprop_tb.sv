`timescale 1ns/1ps

module ofb_lane_xprop_tb;

  import ofb_xprop_pkg::*;

  // the lane's core side is reset through lane_reset, which the top holds
  // for at least 16 core cycles
  localparam int LANE_RESET_CYCLES = 16;
  localparam int LINK_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic        clk_core = 1'b0;
  logic        clk_tx = 1'b0;
  logic        clk_rx = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_tx_n = 1'b0;
  logic        rst_rx_n = 1'b0;
  logic        lane_reset = 1'b1;
  logic        lane_abandon = 1'b1;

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

  // every other input is held still, and the receive wires carry the
  // all-zero word, which is a correct idle word
  ofb_lane dut (
    .clk_core    (clk_core),
    .clk_tx      (clk_tx),
    .clk_rx      (clk_rx),
    .clk_scan    (clk_scan),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (3'd0),
    .scan_out    (scan_out),
    .lane_id     (3'd2),
    .rst_tx_n    (rst_tx_n),
    .rst_rx_n    (rst_rx_n),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .tx_spare    (tx_spare),
    .rx_data     (88'd0),
    .rx_valid    (1'b0),
    .rx_spare    (1'b0),
    .lane_reset  (lane_reset),
    .lane_abandon(lane_abandon),
    .lane_down   (1'b0),
    .repair_pos  (7'd127),
    .send_kind   (2'd0),
    .send_word   (72'd0),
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

  // clocks
  // The three 941 ps clocks run at fixed phases apart, so that no edge of one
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

  initial begin
    #1.130;
    forever begin
      clk_tx = 1'b1;
      #0.470;
      clk_tx = 1'b0;
      #0.471;
    end
  end

  initial begin
    #1.290;
    forever begin
      clk_rx = 1'b1;
      #0.470;
      clk_rx = 1'b0;
      #0.471;
    end
  end

  always #5 clk_scan = ~clk_scan;

  // resets, each at its minimum length
  bit core_released;
  bit tx_released;
  bit rx_released;

  initial begin
    repeat (LANE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    lane_reset = 1'b0;
    lane_abandon = 1'b0;
    core_released = 1'b1;
  end

  initial begin
    repeat (LINK_RESET_CYCLES) @(posedge clk_tx);
    @(negedge clk_tx);
    rst_tx_n = 1'b1;
    tx_released = 1'b1;
  end

  initial begin
    repeat (LINK_RESET_CYCLES) @(posedge clk_rx);
    @(negedge clk_rx);
    rst_rx_n = 1'b1;
    rx_released = 1'b1;
  end

  // outputs, sampled between edges once every reset has ended
  output_monitor monitor = new();

  initial begin
    int unsigned failed;

    wait (core_released && tx_released && rx_released);
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      // every word on the link is checked by the far end, idle ones too, so
      // the whole transmit word counts as control
      monitor.observe("tx_data", tx_data, $bits(tx_data));
      monitor.observe("tx_valid", tx_valid, $bits(tx_valid));
      monitor.observe("tx_spare", tx_spare, $bits(tx_spare));
      // scan_out carries chain data only in shift mode, and a chain may end
      // on a register without a reset, so it is reported but not judged
      monitor.observe("scan_out", scan_out, $bits(scan_out), "scan_mode", 1'b0);
      monitor.observe("send_hold", send_hold, $bits(send_hold));
      monitor.observe("recv_valid", recv_valid, $bits(recv_valid));
      monitor.observe("nack_valid", nack_valid, $bits(nack_valid));
      monitor.observe("link_up", link_up, $bits(link_up));
      monitor.observe("init_done", init_done, $bits(init_done));
      monitor.observe("far_abandon", far_abandon, $bits(far_abandon));
      monitor.observe("cfg_valid", cfg_valid, $bits(cfg_valid));
      monitor.observe("skid_empty", skid_empty, $bits(skid_empty));
      monitor.observe("ack_count", ack_count, $bits(ack_count));
      monitor.observe("popped_count", popped_count, $bits(popped_count));
      monitor.observe("far_depth", far_depth, $bits(far_depth));
      monitor.observe("recv_flit", recv_flit, $bits(recv_flit), "recv_valid", recv_valid);
      monitor.observe("nack_count", nack_count, $bits(nack_count), "nack_valid", nack_valid);
      monitor.observe("init_count", init_count, $bits(init_count), "init_done", init_done);
      monitor.observe("init_abandon", init_abandon, $bits(init_abandon), "init_done", init_done);
      monitor.observe("cfg_word", cfg_word, $bits(cfg_word), "cfg_valid", cfg_valid);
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
