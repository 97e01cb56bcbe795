module ofb_skid_buffer
  import ofb_pkg::*;
#(
  parameter int DEPTH = SKID_DEPTH,
  parameter int WIDTH = 72
) (
  input  logic             write_clk,
  input  logic             write_local_reset,
  input  logic             write_load,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             write_side_reset,

  input  logic             read_clk,
  input  logic             read_local_reset,
  input  logic             pop,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,
  output logic             write_reset_seen
);

  localparam int ROWS = DEPTH / 2;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int POSITION_BITS = $clog2(2 * DEPTH);

  // positions use the middle 2 x DEPTH codes of the reflected Gray code,
  // because that range also wraps with one bit changing
  localparam int FIRST_POSITION = (2 ** POSITION_BITS - 2 * DEPTH) / 2;
  localparam int LAST_POSITION = FIRST_POSITION + 2 * DEPTH - 1;
  localparam logic [POSITION_BITS-1:0] FIRST = POSITION_BITS'(FIRST_POSITION);
  localparam logic [POSITION_BITS-1:0] LAST = POSITION_BITS'(LAST_POSITION);
  localparam logic [POSITION_BITS-1:0] SPAN = POSITION_BITS'(2 * DEPTH);
  localparam logic [POSITION_BITS-1:0] HALF = POSITION_BITS'(DEPTH);
  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(ROWS - 1);

  function automatic logic [POSITION_BITS-1:0] to_gray(input logic [POSITION_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POSITION_BITS-1:0] from_gray(input logic [POSITION_BITS-1:0] value);
    logic [POSITION_BITS-1:0] result;
    result[POSITION_BITS-1] = value[POSITION_BITS-1];
    for (int index = POSITION_BITS - 2; index >= 0; index--) begin
      result[index] = result[index+1] ^ value[index];
    end
    return result;
  endfunction

  logic [WIDTH-1:0]         even_q [ROWS];
  logic [WIDTH-1:0]         odd_q [ROWS];
  logic [POSITION_BITS-1:0] write_position_q;
  logic [POSITION_BITS-1:0] write_position_next;
  logic [POSITION_BITS-1:0] write_gray_q;
  logic                     write_bank_q;
  logic [ROW_BITS-1:0]      write_row_q;
  logic [POSITION_BITS-1:0] read_position_q;
  logic [POSITION_BITS-1:0] read_position_next;
  logic [POSITION_BITS-1:0] read_gray_q;
  logic                     read_bank_q;
  logic [ROW_BITS-1:0]      read_row_q;
  logic [POSITION_BITS-1:0] write_gray_seen;
  logic [POSITION_BITS-1:0] read_gray_seen;
  logic [POSITION_BITS-1:0] read_position_seen_q;
  logic [POSITION_BITS-1:0] used;
  logic                     read_reset_seen;
  logic                     write_request_q;
  logic                     write_reset_source;
  logic                     write_request_echo;
  logic                     read_request_q;
  logic                     read_reset_source;
  logic                     read_request_echo;
  logic                     do_load;
  logic                     do_write;
  logic                     do_read;
  logic                     read_side_reset;

  // unit reset across both clocks
  // a side holds its reset request until the other side echoes it, so that
  // the request also reaches a side whose clock is gated. every local reset
  // lasts longer than the echo loop, so by its end an echo of an earlier
  // request has either fallen or been renewed by this one.
  // the other side synchronizes the local reset or the held request, so the
  // reset reaches it from the edge at which the local reset rises, a cycle
  // ahead of this side's pointer reset. the request falls one cycle after
  // the local reset ends, so the OR of the two can only dip if a local reset
  // starts again one cycle after the last one ended.
  always_ff @(posedge write_clk) begin
    if (write_local_reset) begin
      write_request_q <= 1'b1;
    end else if (write_request_echo) begin
      write_request_q <= 1'b0;
    end
  end

  assign write_reset_source = write_local_reset || write_request_q;

  ofb_sync2 u_write_reset_sync (
    .clk     (read_clk),
    .in_async(write_reset_source),
    .out_sync(write_reset_seen)
  );

  ofb_sync2 u_write_echo_sync (
    .clk     (write_clk),
    .in_async(write_reset_seen),
    .out_sync(write_request_echo)
  );

  always_ff @(posedge read_clk) begin
    if (read_local_reset) begin
      read_request_q <= 1'b1;
    end else if (read_request_echo) begin
      read_request_q <= 1'b0;
    end
  end

  assign read_reset_source = read_local_reset || read_request_q;

  ofb_sync2 u_read_reset_sync (
    .clk     (write_clk),
    .in_async(read_reset_source),
    .out_sync(read_reset_seen)
  );

  ofb_sync2 u_read_echo_sync (
    .clk     (read_clk),
    .in_async(read_reset_seen),
    .out_sync(read_request_echo)
  );

  assign write_side_reset = write_local_reset || (write_request_q && !write_request_echo) || read_reset_seen;
  assign read_side_reset = read_local_reset || (read_request_q && !read_request_echo) || write_reset_seen;

  // pointer crossings
  ofb_sync_bus #(.WIDTH(POSITION_BITS)) u_read_pointer_sync (
    .clk     (write_clk),
    .in_async(read_gray_q),
    .out_sync(read_gray_seen)
  );

  ofb_sync_bus #(.WIDTH(POSITION_BITS)) u_write_pointer_sync (
    .clk     (read_clk),
    .in_async(write_gray_q),
    .out_sync(write_gray_seen)
  );

  // write side
  assign do_load = write_load && !write_side_reset;
  assign do_write = write_enable && !write_side_reset;
  assign write_position_next = (write_position_q == LAST) ? FIRST : write_position_q + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_side_reset) begin
      write_position_q <= FIRST;
      write_gray_q <= to_gray(FIRST);
      write_bank_q <= 1'b0;
      write_row_q <= '0;
    end else if (do_write) begin
      write_position_q <= write_position_next;
      write_gray_q <= to_gray(write_position_next);
      write_bank_q <= ~write_bank_q;
      if (write_bank_q) begin
        write_row_q <= (write_row_q == LAST_ROW) ? '0 : write_row_q + 1'b1;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (do_load && !write_bank_q) begin
      even_q[write_row_q] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (do_load && write_bank_q) begin
      odd_q[write_row_q] <= write_data;
    end
  end

  // full only guards against a sender that overruns its credits. it uses a
  // read position one cycle older than the synchronizer, so it comes early.
  always_ff @(posedge write_clk) begin
    read_position_seen_q <= from_gray(read_gray_seen);
  end

  assign used = (write_position_q >= read_position_seen_q)
              ? write_position_q - read_position_seen_q
              : write_position_q + SPAN - read_position_seen_q;
  assign full = used >= HALF;

  // read side
  assign empty = read_gray_q == write_gray_seen;
  assign do_read = pop && !empty && !read_side_reset;
  assign read_position_next = (read_position_q == LAST) ? FIRST : read_position_q + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_side_reset) begin
      read_position_q <= FIRST;
      read_gray_q <= to_gray(FIRST);
      read_bank_q <= 1'b0;
      read_row_q <= '0;
    end else if (do_read) begin
      read_position_q <= read_position_next;
      read_gray_q <= to_gray(read_position_next);
      read_bank_q <= ~read_bank_q;
      if (read_bank_q) begin
        read_row_q <= (read_row_q == LAST_ROW) ? '0 : read_row_q + 1'b1;
      end
    end
  end

  // rows past the last one read zero, so the read is defined for every index
  always_comb begin
    read_data = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (read_row_q == ROW_BITS'(row)) begin
        read_data = read_bank_q ? odd_q[row] : even_q[row];
      end
    end
  end

  // each pointer crosses clocks, so it may change one bit a cycle; judged
  // from a state out of reset in which the Gray copy matches its count, since
  // the state before the first reset is arbitrary
  write_gray_step: assert property (@(posedge write_clk) disable iff (write_side_reset)
    !$past(write_side_reset) && $past(write_gray_q == to_gray(write_position_q))
    |-> $countones(write_gray_q ^ $past(write_gray_q)) <= 1);

  read_gray_step: assert property (@(posedge read_clk) disable iff (read_side_reset)
    !$past(read_side_reset) && $past(read_gray_q == to_gray(read_position_q))
    |-> $countones(read_gray_q ^ $past(read_gray_q)) <= 1);

endmodule
