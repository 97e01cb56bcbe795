package ofb_tb_pkg;

  localparam int LANES = 8;
  localparam int SLOTS = 32;
  localparam int SKID_DEPTH = 24;
  localparam int REPLAY_DEPTH = 32;
  localparam int FIFO_DEPTH = 16;
  localparam int COL_CREDITS = 8;
  localparam int INIT_PERIOD = 16;
  localparam int NACK_PERIOD = 64;
  localparam int FLUSH_CYCLES = 16;
  localparam int DOWN_WAIT = 32;
  localparam int CONFIG_SPACING = 32;
  localparam int CONFIG_REPEAT = 128;

  localparam logic [6:0] REPAIR_NONE = 7'd127;

  // a simulator may go on after $error, so every check also counts here for the verdict
  int unsigned error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $error("%s", message);
  endfunction

  localparam logic [3:0] WORD_IDLE = 4'd0;
  localparam logic [3:0] WORD_NACK = 4'd1;
  localparam logic [3:0] WORD_MARKER = 4'd2;
  localparam logic [3:0] WORD_INIT = 4'd3;
  localparam logic [3:0] WORD_CREDIT = 4'd4;
  localparam logic [3:0] WORD_CONFIG = 4'd5;

  localparam logic [2:0] CONFIG_LANE_DOWN = 3'd1;
  localparam logic [2:0] CONFIG_LANE_UP = 3'd2;
  localparam logic [2:0] CONFIG_REPAIR = 3'd3;
  localparam logic [2:0] CONFIG_DOWN_REPLY = 3'd4;

  // x^16 + x^12 + x^5 + 1 over {valid, credit, body}, msb first, zero start
  function automatic logic [15:0] crc16(input logic valid, input logic credit, input logic [71:0] body);
    logic [73:0] message;
    logic [15:0] crc;
    logic feedback;
    message = {valid, credit, body};
    crc = 16'h0000;
    for (int bit_index = 73; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ message[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // physical wires {spare, valid, data[87:0]}
  function automatic logic [89:0] pack_word(input logic credit, input logic valid, input logic [71:0] body,
                                            input logic [6:0] repair);
    logic [88:0] functional;
    logic [89:0] wires;
    functional = {valid, crc16(valid, repair == REPAIR_NONE ? credit : 1'b0, body), body};
    if (repair == REPAIR_NONE)
      return {credit, functional};
    wires = '0;
    for (int position = 0; position < 89; position++) begin
      if (position < int'(repair))
        wires[position] = functional[position];
      else
        wires[position + 1] = functional[position];
    end
    return wires;
  endfunction

  function automatic logic [88:0] unshift(input logic [89:0] wires, input logic [6:0] repair);
    logic [88:0] functional;
    if (repair == REPAIR_NONE)
      return wires[88:0];
    for (int position = 0; position < 89; position++)
      functional[position] = (position < int'(repair)) ? wires[position] : wires[position + 1];
    return functional;
  endfunction

  function automatic logic word_good(input logic [89:0] wires, input logic [6:0] repair);
    logic [88:0] functional;
    logic credit;
    functional = unshift(wires, repair);
    credit = (repair == REPAIR_NONE) ? wires[89] : 1'b0;
    return functional[87:72] == crc16(functional[88], credit, functional[71:0]);
  endfunction

  // a is ahead of b
  function automatic logic ahead(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return distance >= 8'd1 && distance <= 8'd127;
  endfunction

  // control word bodies
  function automatic logic [71:0] body_nack(input logic [7:0] popped, input logic [7:0] expected);
    logic [71:0] body;
    body = '0;
    body[71:68] = WORD_NACK;
    body[67:60] = popped;
    body[59:52] = expected;
    return body;
  endfunction

  function automatic logic [71:0] body_marker(input logic [7:0] popped, input logic [7:0] start);
    logic [71:0] body;
    body = '0;
    body[71:68] = WORD_MARKER;
    body[67:60] = popped;
    body[59:52] = start;
    return body;
  endfunction

  function automatic logic [71:0] body_init(input logic [7:0] popped, input logic [7:0] start, input logic [4:0] depth,
                                            input logic ack, input logic up, input logic abandon, input logic [2:0] lane);
    logic [71:0] body;
    body = '0;
    body[71:68] = WORD_INIT;
    body[67:60] = popped;
    body[59:52] = start;
    body[51:47] = depth;
    body[46] = ack;
    body[45] = up;
    body[44] = abandon;
    body[43:41] = lane;
    return body;
  endfunction

  function automatic logic [71:0] body_credit(input logic [7:0] popped);
    logic [71:0] body;
    body = '0;
    body[71:68] = WORD_CREDIT;
    body[67:60] = popped;
    return body;
  endfunction

  function automatic logic [71:0] body_config(input logic [7:0] popped, input logic episode, input logic [2:0] opcode,
                                              input logic [2:0] lane, input logic [7:0] count, input logic [6:0] repair);
    logic [71:0] body;
    body = '0;
    body[71:68] = WORD_CONFIG;
    body[67:60] = popped;
    body[51] = episode;
    body[50:48] = opcode;
    body[47:45] = lane;
    body[44:37] = count;
    body[36:30] = repair;
    return body;
  endfunction

  // fields that a control word must send as zero
  function automatic logic [71:0] unused_mask(input logic [3:0] kind);
    case (kind)
      WORD_IDLE:   return {4'h0, {68{1'b1}}};
      WORD_NACK:   return {20'h0, {52{1'b1}}};
      WORD_MARKER: return {20'h0, {52{1'b1}}};
      WORD_INIT:   return {31'h0, {41{1'b1}}};
      WORD_CREDIT: return {12'h0, {60{1'b1}}};
      WORD_CONFIG: return {12'h0, 8'hff, 22'h0, {30{1'b1}}};
      default:     return '0;
    endcase
  endfunction

endpackage
