module ofb_recv_queue
  import ofb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        push_valid,
  input  logic [71:0] push_flit,
  input  logic        pop,
  output logic [7:0]  head_request,
  output logic [71:0] head_flit,
  output logic        take,
  output logic        empty
);

  localparam int Depth = RECV_QUEUE_DEPTH;

  logic [Depth-1:0]       entry_valid;
  logic [Depth-1:0]       entry_void;
  logic [Depth-1:0][71:0] entry_flit;

  logic             drop;
  logic             shift;
  logic [Depth-1:0] kept_valid;
  logic [Depth-1:0] kept_void;
  logic [Depth-1:0] write_select;

  logic [7:0]       push_port;
  logic [7:0]       next_port;
  logic             next_live;

  // entry 0 is always the head
  assign head_flit  = entry_flit[0];
  assign empty      = ~entry_valid[0];

  // a void head leaves without the crossbar and still returns its credit
  assign drop  = entry_valid[0] & entry_void[0] & ~reset;
  assign shift = pop | drop;
  assign take  = shift;

  assign kept_valid = shift ? {1'b0, entry_valid[Depth-1:1]} : entry_valid;
  assign kept_void  = shift ? {1'b0, entry_void[Depth-1:1]} : entry_void;

  assign write_select = {Depth{push_valid}} & ~kept_valid & {kept_valid[Depth-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_void  <= '0;
    end else begin
      entry_valid <= kept_valid | write_select;
      // clear voids every entry held after this edge, the one pushed now included
      entry_void  <= (kept_void & ~write_select) | {Depth{clear}};
    end
  end

  // the head's collector port is decoded an edge early to keep the decoder out of stage A
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      push_port[port] = push_flit[66:64] == 3'(port);
      next_port[port] = entry_flit[1][66:64] == 3'(port);
    end
  end

  assign next_live = entry_valid[1] & ~entry_void[1] & ~clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_request <= '0;
    end else if (write_select[0]) begin
      head_request <= push_port & {8{~clear}};
    end else if (shift) begin
      head_request <= next_port & {8{next_live}};
    end else if (clear) begin
      head_request <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Depth - 1; i++) begin
      if (write_select[i]) begin
        entry_flit[i] <= push_flit;
      end else if (shift) begin
        entry_flit[i] <= entry_flit[i + 1];
      end
    end
    if (write_select[Depth-1]) begin
      entry_flit[Depth-1] <= push_flit;
    end
  end

endmodule
