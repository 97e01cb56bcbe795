module ofb_collectors
  import ofb_tb_pkg::*;
(
  input  logic        clk,
  input  logic [7:0]  col_valid,
  input  logic        in_reset,
  input  logic [7:0]  stall,
  input  logic [7:0]  late,
  output logic [7:0]  col_credit
);

  localparam int LATE_MIN = 17;
  localparam int LATE_SPAN = 18;

  int outstanding [8];
  longint unsigned cycle;
  longint unsigned due [8][$];
  logic [63:0] random_state;

  initial begin
    col_credit = '0;
    cycle = 0;
    random_state = 64'h5851_f42d_4c95_7f2d;
    for (int port = 0; port < LANES; port++)
      outstanding[port] = 0;
  end

  function automatic int late_delay();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return LATE_MIN + int'(random_state % 64'(LATE_SPAN));
  endfunction

  // a delivery is checked against the credits counted before this edge
  // each delivery gets a due cycle, and a late port returns its credits in order, each no earlier
  // than 17 to 34 cycles after the col_valid that used it
  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int port = 0; port < LANES; port++) begin
      if (in_reset) begin
        outstanding[port] = 0;
        due[port].delete();
        col_credit[port] <= 1'b0;
      end else begin
        outstanding[port] = outstanding[port] + int'(col_valid[port]);
        assert (outstanding[port] <= COL_CREDITS)
          else fail($sformatf("collector %0d: flit given with no credit left", port));
        outstanding[port] = outstanding[port] - int'(col_credit[port]);
        if (col_valid[port])
          due[port].push_back(cycle + longint'(late_delay()));
        if (col_credit[port] && due[port].size() > 0)
          void'(due[port].pop_front());
        col_credit[port] <= !stall[port] && outstanding[port] > 0 && (!late[port] || due[port][0] <= cycle + 1);
      end
    end
  end

endmodule
