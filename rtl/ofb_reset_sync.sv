module ofb_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;
  logic raw_reset;
  logic func_mode;

  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n_async;
    stage2_q <= stage1_q;
  end

  // scan_mode hands the reset to the tester directly; the bypass is built from
  // kit cells so that synthesis cannot merge the raw reset into the functional path
  INVx1_ASAP7_75t_R u_raw_inv (
    .A(rst_n_async),
    .Y(raw_reset)
  );

  INVx1_ASAP7_75t_R u_mode_inv (
    .A(scan_mode),
    .Y(func_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(raw_reset),
    .A2(scan_mode),
    .B1(stage2_q),
    .B2(func_mode),
    .Y (reset)
  );

endmodule
