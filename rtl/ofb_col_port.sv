module ofb_col_port
  import ofb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        deliver_valid,
  input  logic        deliver_stale,
  input  logic [71:0] deliver_flit,
  input  logic        read_valid,
  input  logic [71:0] read_flit,
  output logic        credit_above_zero,
  output logic        credit_above_one,
  output logic [71:0] col_data,
  output logic        col_valid,
  input  logic        col_credit
);

  logic       credit_in;
  logic [3:0] credit_count;
  logic [3:0] count_up;
  logic [3:0] count_down;
  logic       load_deliver;
  logic       load_read;
  logic       load;

  assign load_deliver = deliver_valid & ~deliver_stale & ~clear;
  assign load_read    = read_valid & ~clear;
  assign load         = load_deliver | load_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= col_credit;
    end
  end

  // the count falls at the edge that raises col_valid, and load arrives late from the stale check
  assign count_up   = credit_count + 4'd1;
  assign count_down = credit_count - 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 4'(COL_CREDITS);
    end else if (load && !credit_in) begin
      credit_count <= count_down;
    end else if (!load && credit_in) begin
      credit_count <= count_up;
    end
  end

  assign credit_above_zero = |credit_count;
  assign credit_above_one  = |credit_count[3:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load_deliver) begin
      col_data <= deliver_flit;
    end else if (load_read) begin
      col_data <= read_flit;
    end
  end

endmodule
