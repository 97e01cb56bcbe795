module ofb_sync2 (
  input  logic clk,
  input  logic in_async,
  output logic out_sync
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= in_async;
    stage2_q <= stage1_q;
  end

  assign out_sync = stage2_q;

endmodule
