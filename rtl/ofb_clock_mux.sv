module ofb_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic select_scan,
  output logic out_clk
);

  logic select_func;

  INVx2_ASAP7_75t_R u_select_inv (
    .A(select_scan),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(func_clk),
    .A2(select_func),
    .B1(scan_clk),
    .B2(select_scan),
    .Y (out_clk)
  );

endmodule
