module ofb_link_channel
  import ofb_tb_pkg::*;
(
  input  logic        clk,
  input  logic [89:0] wires_in,
  input  logic [8:0]  side_in,
  output logic [89:0] wires_out,
  output logic [8:0]  side_out,
  output logic        corrupt_out,

  input  logic [7:0]  inject_request,
  input  logic [2:0]  inject_match,
  input  logic [6:0]  inject_wire,
  input  logic [7:0]  stuck_wire,
  output int unsigned injected
);

  localparam logic [2:0] MATCH_ANY = 3'd0;
  localparam logic [2:0] MATCH_DATA = 3'd1;
  localparam logic [2:0] MATCH_CONTROL = 3'd2;
  localparam logic [2:0] MATCH_NACK = 3'd3;
  localparam logic [2:0] MATCH_MARKER = 3'd4;
  localparam logic [2:0] MATCH_CREDIT = 3'd5;
  localparam logic [2:0] MATCH_UP_INIT = 3'd6;
  localparam logic [2:0] MATCH_ACK_INIT = 3'd7;

  logic [89:0] first_stage;
  logic [8:0]  first_side;
  logic        first_corrupt;
  logic [89:0] second_stage;
  logic [7:0]  request_seen;

  initial begin
    first_stage = '0;
    first_side = '0;
    first_corrupt = 1'b0;
    second_stage = '0;
    side_out = '0;
    corrupt_out = 1'b0;
    request_seen = '0;
    injected = 0;
  end

  function automatic logic wanted(input logic [89:0] wires, input logic [2:0] match);
    case (match)
      MATCH_ANY:      return 1'b1;
      MATCH_DATA:     return wires[88];
      MATCH_CONTROL:  return !wires[88];
      MATCH_NACK:     return !wires[88] && wires[71:68] == WORD_NACK;
      MATCH_MARKER:   return !wires[88] && wires[71:68] == WORD_MARKER;
      MATCH_CREDIT:   return wires[89];
      MATCH_UP_INIT:  return !wires[88] && wires[71:68] == WORD_INIT && wires[45];
      MATCH_ACK_INIT: return !wires[88] && wires[71:68] == WORD_INIT && wires[46] && !wires[45];
      default:        return 1'b0;
    endcase
  endfunction

  always @(posedge clk) begin
    if (request_seen != inject_request && wanted(wires_in, inject_match)) begin
      first_stage <= wires_in ^ (90'd1 << inject_wire);
      first_corrupt <= 1'b1;
      request_seen <= request_seen + 8'd1;
      injected <= injected + 1;
    end else begin
      first_stage <= wires_in;
      first_corrupt <= 1'b0;
    end
    first_side <= side_in;
    second_stage <= first_stage;
    side_out <= first_side;
    corrupt_out <= first_corrupt;
  end

  always_comb begin
    wires_out = second_stage;
    if (stuck_wire < 8'd90)
      wires_out[stuck_wire] = 1'b1;
  end

endmodule
