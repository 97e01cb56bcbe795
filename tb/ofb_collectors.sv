module ofb_collectors
  import ofb_tb_pkg::*;
(
  input  logic        clk,
  input  logic [7:0]  col_valid,
  input  logic        in_reset,
  input  logic [7:0]  stall,
  output logic [7:0]  col_credit
);

  int outstanding [8];

  initial begin
    col_credit = '0;
    for (int port = 0; port < LANES; port++)
      outstanding[port] = 0;
  end

  // a delivery is checked against the credits counted before this edge
  always @(posedge clk) begin
    for (int port = 0; port < LANES; port++) begin
      if (in_reset) begin
        outstanding[port] = 0;
        col_credit[port] <= 1'b0;
      end else begin
        outstanding[port] = outstanding[port] + int'(col_valid[port]);
        assert (outstanding[port] <= COL_CREDITS)
          else fail($sformatf("collector %0d: flit given with no credit left", port));
        outstanding[port] = outstanding[port] - int'(col_credit[port]);
        col_credit[port] <= !stall[port] && outstanding[port] > 0;
      end
    end
  end

endmodule
