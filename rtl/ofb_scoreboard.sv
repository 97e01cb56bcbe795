module ofb_scoreboard (
  input  logic            clk,
  input  logic            reset,
  input  logic            clear,
  input  logic [7:0]      deliver_valid,
  input  logic [7:0]      stage_valid,
  input  logic [7:0][4:0] flit_slot,
  input  logic [7:0]      read_valid,
  input  logic [7:0][4:0] read_slot,
  output logic [7:0]      stale,
  output logic [4:0]      wake_slot,
  output logic            wake_valid
);

  // one 32-bit column per collector port, indexed by slot
  logic [7:0][31:0] received;
  logic [7:0][31:0] delivered;

  logic [7:0]       receive_set;
  logic [7:0]       deliver_set;
  logic [7:0][4:0]  deliver_slot;
  logic [7:0][31:0] receive_bits;
  logic [7:0][31:0] deliver_bits;
  logic [31:0]      complete;

  logic [31:0]      wake_pending;
  logic [31:0]      wake_priority;
  logic [31:0]      wake_ahead;
  logic [31:0]      wake_pick;
  logic [4:0]       wake_pick_slot;

  // stale check
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      stale[port] = received[port][flit_slot[port]];
      receive_set[port] = (deliver_valid[port] | stage_valid[port]) & ~stale[port] & ~clear;
      deliver_set[port] = ((deliver_valid[port] & ~stale[port]) | read_valid[port]) & ~clear;
      deliver_slot[port] = read_valid[port] ? read_slot[port] : flit_slot[port];
    end
  end

  always_comb begin
    complete = '1;
    for (int port = 0; port < 8; port++) begin
      complete = complete & delivered[port];
    end
  end

  // compare per slot rather than shift, because a shift by an unknown slot spreads X in four-state simulation
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        receive_bits[port][slot] = receive_set[port] & (flit_slot[port] == 5'(slot));
        deliver_bits[port][slot] = deliver_set[port] & (deliver_slot[port] == 5'(slot));
      end
    end
  end

  // a complete entry is freed in the edge that queues its wakeup
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      received <= '0;
      delivered <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        received[port] <= (received[port] | receive_bits[port]) & ~complete;
        delivered[port] <= (delivered[port] | deliver_bits[port]) & ~complete;
      end
    end
  end

  // wakeup queue, rotating pick
  assign wake_ahead = wake_pending & wake_priority;
  assign wake_pick  = (|wake_ahead) ? (wake_ahead & (~wake_ahead + 32'd1))
                                    : (wake_pending & (~wake_pending + 32'd1));

  always_comb begin
    wake_pick_slot = '0;
    for (int slot = 0; slot < 32; slot++) begin
      wake_pick_slot = wake_pick_slot | (5'(slot) & {5{wake_pick[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wake_pending <= '0;
      wake_priority <= '0;
      wake_valid <= 1'b0;
      wake_slot <= '0;
    end else begin
      // clear leaves queued and completed slots to wake
      wake_pending <= (wake_pending & ~wake_pick) | complete;
      wake_valid <= |wake_pending;
      if (|wake_pending) begin
        wake_slot <= wake_pick_slot;
        wake_priority <= ~(wake_pick | (wake_pick - 32'd1));
      end
    end
  end

  // the match and the entry's update take one cycle, so the next flit of the
  // same slot and slice is already seen as stale
  for (genvar port = 0; port < 8; port++) begin : g_match_check
    match_one_cycle: assert property (@(posedge clk) disable iff (reset || clear)
      ((deliver_valid[port] | stage_valid[port]) && !stale[port])
      |=> (received[port][$past(flit_slot[port])] || $past(complete[flit_slot[port]])));
  end

endmodule
