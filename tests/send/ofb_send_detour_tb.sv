module ofb_send_detour_tb;
  import ofb_pkg::*;

  logic             clk = 1'b0;
  logic             reset = 1'b1;

  logic [7:0]       send_hold = '0;
  logic [7:0][7:0]  ack_count;
  logic [7:0][4:0]  far_depth;
  logic [7:0][1:0]  send_kind;
  logic [7:0][71:0] send_word;
  logic [7:0][7:0]  send_count;
  logic [7:0][7:0]  write_count;
  logic [7:0]       grant_resend;
  logic [7:0]       grant_marker;
  logic [7:0]       cross_new;
  logic [7:0]       cross_resend;
  logic [7:0][80:0] cross_word;

  logic [7:0][71:0] src_data;
  logic [7:0]       src_valid = '0;
  logic [7:0]       src_ready;
  logic [7:0][7:0]  source_mask;
  logic [7:0]       source_reset;
  logic [7:0]       local_grant;
  logic [7:0]       take;
  logic [7:0]       port_ready;
  logic [7:0]       offer_valid;
  logic [7:0]       offer_resend;
  logic [7:0][80:0] offer_word;

  always #5 clk = ~clk;

  // every lane has credit and replay space: each flit is acknowledged as it crosses
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        write_count[lane] <= '0;
      end else if (cross_new[lane]) begin
        write_count[lane] <= write_count[lane] + 8'd1;
      end
    end
  end

  assign send_count = write_count;
  assign ack_count = write_count;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      far_depth[lane] = 5'(SKID_DEPTH);
    end
  end

  // source map as the lane-state controller gives it, with a clear pulse per source
  logic [7:0][2:0] map;
  logic [7:0]      map_hold;
  logic [7:0]      flush;

  always_comb begin
    for (int source = 0; source < 8; source++) begin
      for (int lane = 0; lane < 8; lane++) begin
        source_mask[source][lane] = ~reset & ~map_hold[source] & (map[source] == 3'(lane));
      end
    end
  end

  assign source_reset = {8{reset}} | flush;

  for (genvar source = 0; source < 8; source++) begin : ports
    ofb_src_port u_port (
      .clk          (clk),
      .reset        (source_reset[source]),
      .src_data     (src_data[source]),
      .src_valid    (src_valid[source]),
      .src_ready    (src_ready[source]),
      .lane_mask    (source_mask[source]),
      .local_grant  (local_grant[source]),
      .take         (take[source]),
      .resend_load  (1'b0),
      .resend_word  (81'd0),
      .resend_active(1'b0),
      .ready        (port_ready[source]),
      .offer_valid  (offer_valid[source]),
      .offer_resend (offer_resend[source]),
      .offer_word   (offer_word[source])
    );
  end

  ofb_send_alloc dut (
    .clk           (clk),
    .reset         (reset),
    .send_hold     (send_hold),
    .ack_count     (ack_count),
    .far_depth     (far_depth),
    .send_kind     (send_kind),
    .send_word     (send_word),
    .send_count    (send_count),
    .write_count   (write_count),
    .send_enable   (8'hff),
    .control_enable(8'hff),
    .rewind        (8'd0),
    .marker_pending(8'd0),
    .marker_count  ('0),
    .resend_flit   ('0),
    .resend_good   (8'hff),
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
    .config_send   (8'd0),
    .config_fields (22'd0)
  );

  // sources offer in every cycle. a flit carries its source and a running number, so the
  // lanes can check that each source's flits leave in order, once each
  int unsigned offered [8];
  int unsigned sent [8];
  int unsigned next_out [8];
  int          waiting [8];
  int          longest_wait [8];
  int          errors = 0;
  bit          lossy = 1'b0;

  function automatic void fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endfunction

  always_comb begin
    for (int source = 0; source < 8; source++) begin
      src_data[source] = {5'(offered[source]), 3'(source), 32'(source), 32'(offered[source])};
    end
  end

  always @(posedge clk) begin
    for (int source = 0; source < 8; source++) begin
      if (src_valid[source] && src_ready[source]) begin
        offered[source] <= offered[source] + 1;
        waiting[source] = 0;
      end else if (src_valid[source]) begin
        waiting[source] = waiting[source] + 1;
        if (waiting[source] > longest_wait[source]) begin
          longest_wait[source] = waiting[source];
        end
      end
    end
  end

  always @(posedge clk) begin
    int source;
    int number;
    for (int lane = 0; lane < 8; lane++) begin
      if (!reset && send_kind[lane] == SEND_FLIT) begin
        source = int'(send_word[lane][66:64]);
        number = int'(send_word[lane][31:0]);
        sent[source] = sent[source] + 1;
        if (number != int'(next_out[source]) && !(lossy && number > int'(next_out[source]))) begin
          fail($sformatf("source %0d: flit %0d left on lane %0d, flit %0d expected", source, number, lane,
                         next_out[source]));
        end
        next_out[source] = number + 1;
      end
    end
  end

  task automatic clear_counts();
    for (int source = 0; source < 8; source++) begin
      sent[source] = 0;
      longest_wait[source] = 0;
    end
  endtask

  // the controller holds a source out of every lane for 12 cycles while its lane changes
  task automatic move(input int source, input int lane);
    map_hold[source] = 1'b1;
    repeat (6) @(negedge clk);
    map[source] = 3'(lane);
    repeat (6) @(negedge clk);
    map_hold[source] = 1'b0;
  endtask

  // sources sharing lanes in full traffic: each moved source must get its share, and none may
  // offer for more than 64 cycles without a transfer
  task automatic share(input string name, input logic [7:0] moved, input real least);
    clear_counts();
    repeat (2000) @(negedge clk);
    for (int source = 0; source < 8; source++) begin
      $display("%s: source %0d on lane %0d, %.3f flits a cycle, longest wait %0d cycles", name, source,
               map[source], real'(sent[source]) / 2000.0, longest_wait[source]);
      if (moved[source] && real'(sent[source]) / 2000.0 < least) begin
        fail($sformatf("%s: moved source %0d got %.3f flits a cycle", name, source, real'(sent[source]) / 2000.0));
      end
      if (longest_wait[source] > 64) begin
        fail($sformatf("%s: source %0d offered for %0d cycles without a transfer", name, source,
                       longest_wait[source]));
      end
    end
  endtask

  task automatic identity();
    for (int source = 0; source < 8; source++) begin
      if (map[source] != 3'(source)) begin
        move(source, source);
      end
    end
    repeat (100) @(negedge clk);
  endtask

  initial begin
    for (int source = 0; source < 8; source++) begin
      map[source] = 3'(source);
      offered[source] = 0;
      sent[source] = 0;
      next_out[source] = 0;
      waiting[source] = 0;
      longest_wait[source] = 0;
    end
    map_hold = '0;
    flush = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
    src_valid = 8'hff;
    repeat (100) @(negedge clk);

    // adjacent sources moved onto one lane, with the later source joining where the earlier one's
    // words pass
    move(2, 4);
    move(3, 4);
    share("sources 2 and 3 on lane 4", 8'b0000_1100, 0.11);
    identity();

    move(7, 1);
    move(0, 1);
    share("sources 7 and 0 on lane 1", 8'b1000_0001, 0.11);
    identity();

    move(4, 7);
    move(5, 7);
    move(6, 7);
    share("sources 4, 5 and 6 on lane 7", 8'b0111_0000, 0.05);
    identity();

    // source 3 back from lane 4 to its own lane while its words wait on the chain at lane 4
    move(3, 4);
    repeat (100) @(negedge clk);
    send_hold[4] = 1'b1;
    repeat (20) @(negedge clk);
    move(3, 3);
    repeat (10) @(negedge clk);
    send_hold[4] = 1'b0;
    repeat (200) @(negedge clk);

    // a clear of source 3 drops its words on the chain and in its port
    move(3, 4);
    repeat (100) @(negedge clk);
    send_hold[4] = 1'b1;
    repeat (20) @(negedge clk);
    lossy = 1'b1;
    flush[3] = 1'b1;
    repeat (3) @(negedge clk);
    flush[3] = 1'b0;
    move(3, 3);
    send_hold[4] = 1'b0;
    repeat (100) @(negedge clk);
    lossy = 1'b0;
    identity();
    share("every source on its own lane", 8'h00, 0.0);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "ofb_send_detour_tb failed");
    end
    $finish;
  end

endmodule
