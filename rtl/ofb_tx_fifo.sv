module ofb_tx_fifo
  import ofb_pkg::*;
#(
  parameter int DEPTH = FIFO_DEPTH,
  parameter int WIDTH = 90
) (
  input  logic             write_clk,
  input  logic             write_local_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             write_side_reset,
  output logic             read_reset_seen,

  input  logic             read_clk,
  input  logic             read_local_reset,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,
  output logic             read_side_reset
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [WIDTH-1:0]        entry_q [DEPTH];
  logic [POINTER_BITS-1:0] write_binary_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_binary_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic                    write_reset_seen;
  logic                    write_request_q;
  logic                    write_reset_source;
  logic                    write_request_echo;
  logic                    read_request_q;
  logic                    read_reset_source;
  logic                    read_request_echo;
  logic                    do_write;
  logic                    do_read;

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
  ofb_sync_bus #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk     (write_clk),
    .in_async(read_gray_q),
    .out_sync(read_gray_seen)
  );

  ofb_sync_bus #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk     (read_clk),
    .in_async(write_gray_q),
    .out_sync(write_gray_seen)
  );

  // write side
  assign full = write_gray_q == {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2],
                                 read_gray_seen[POINTER_BITS-3:0]};
  assign do_write = write_enable && !full && !write_side_reset;
  assign write_binary_next = write_binary_q + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_side_reset) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (do_write) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (do_write) begin
      entry_q[write_binary_q[INDEX_BITS-1:0]] <= write_data;
    end
  end

  // read side
  assign empty = read_gray_q == write_gray_seen;
  assign do_read = read_enable && !empty && !read_side_reset;
  assign read_binary_next = read_binary_q + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_side_reset) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if (do_read) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_data = entry_q[read_binary_q[INDEX_BITS-1:0]];

  // each pointer crosses clocks, so it may change one bit a cycle; judged
  // from a state out of reset in which the Gray copy matches its count, since
  // the state before the first reset is arbitrary
  write_gray_step: assert property (@(posedge write_clk) disable iff (write_side_reset)
    !$past(write_side_reset) && $past(write_gray_q == (write_binary_q ^ (write_binary_q >> 1)))
    |-> $countones(write_gray_q ^ $past(write_gray_q)) <= 1);

  read_gray_step: assert property (@(posedge read_clk) disable iff (read_side_reset)
    !$past(read_side_reset) && $past(read_gray_q == (read_binary_q ^ (read_binary_q >> 1)))
    |-> $countones(read_gray_q ^ $past(read_gray_q)) <= 1);

endmodule
