package ofb_pkg;

  localparam int SKID_DEPTH = 26;
  localparam int FIFO_DEPTH = 16;
  localparam int RECV_QUEUE_DEPTH = 4;
  localparam int COL_CREDITS = 8;
  localparam int INIT_PERIOD = 16;
  localparam int NACK_PERIOD = 64;
  localparam int FLUSH_CYCLES = 16;

  localparam logic [6:0] REPAIR_NONE = 7'd127;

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

  localparam logic [1:0] SEND_NONE = 2'd0;
  localparam logic [1:0] SEND_FLIT = 2'd1;
  localparam logic [1:0] SEND_MARKER = 2'd2;
  localparam logic [1:0] SEND_CONFIG = 2'd3;

endpackage
