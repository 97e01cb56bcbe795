module ofb_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n_async;
    stage2_q <= stage1_q;
  end

  // scan_mode hands the reset to the tester directly
  assign reset = scan_mode ? ~rst_n_async : stage2_q;

endmodule
