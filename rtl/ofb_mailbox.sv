module ofb_mailbox #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             load,
  input  logic             post,
  input  logic [WIDTH-1:0] post_word,

  input  logic             target_clk,
  input  logic             target_reset,
  output logic             arrived,
  output logic [WIDTH-1:0] word
);

  logic             event_q;
  logic [WIDTH-1:0] word_q;
  logic             seen_q;
  logic             event_sync;
  logic             seen_sync;
  logic             busy;

  // source side
  assign busy = event_q ^ seen_sync;

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      event_q <= 1'b0;
    end else if (post && !busy) begin
      event_q <= ~event_q;
    end
  end

  // the word may be loaded before the post is certain, because a free mailbox holds nothing
  always_ff @(posedge source_clk) begin
    if (load && !busy) begin
      word_q <= post_word;
    end
  end

  ofb_sync2 u_seen_sync (
    .clk     (source_clk),
    .in_async(seen_q),
    .out_sync(seen_sync)
  );

  // target side
  ofb_sync2 u_event_sync (
    .clk     (target_clk),
    .in_async(event_q),
    .out_sync(event_sync)
  );

  always_ff @(posedge target_clk) begin
    if (target_reset) begin
      seen_q <= 1'b0;
    end else begin
      seen_q <= event_sync;
    end
  end

  // the held word is stable two cycles before its event is seen
  assign arrived = (event_sync ^ seen_q) && !target_reset;
  assign word = word_q;

endmodule
