module ofb_link_ctrl
  import ofb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        abandon,
  input  logic        lane_down,
  input  logic [2:0]  lane_id,
  input  logic        recv_take,
  input  logic        tx_reset_seen,
  input  logic        rx_reset_seen,

  input  logic        skid_empty_now,
  input  logic [71:0] skid_data,
  output logic        skid_pop,
  output logic        skid_flush,
  output logic        init_level,

  input  logic [7:0]  credit_gray_seen,

  input  logic        nack_arrived,
  input  logic [7:0]  nack_word,
  input  logic        control_arrived,
  input  logic [40:0] control_word,
  input  logic        request_arrived,
  input  logic [7:0]  request_word,

  output logic        up,
  output logic        credit_pending,
  output logic        nack_request,
  output logic [7:0]  nack_expected,
  output logic        init_request,
  output logic        init_ack,
  output logic        init_up,
  output logic        init_own_abandon,
  output logic [7:0]  send_count,
  input  logic        nack_taken,
  input  logic        init_taken,
  input  logic        credit_taken,
  input  logic        p_sent,
  input  logic        flit_sent,
  input  logic        marker_sent,
  input  logic [7:0]  marker_start,

  output logic        recv_valid,
  output logic [71:0] recv_flit,
  output logic [7:0]  ack_count,
  output logic        nack_valid,
  output logic [7:0]  nack_count,
  output logic        link_up,
  output logic        init_done,
  output logic [7:0]  init_count,
  output logic        init_abandon,
  output logic [4:0]  far_depth,
  output logic        far_abandon,
  output logic        cfg_valid,
  output logic [39:0] cfg_word,
  output logic [7:0]  popped_count,
  output logic        skid_empty
);

  // the skid flush covers the pointer synchronizers in both directions
  localparam int FLUSH_LENGTH = 8;
  localparam logic [2:0] FLUSH_LAST = 3'(FLUSH_LENGTH - 1);
  localparam logic [3:0] INIT_LAST = 4'(INIT_PERIOD - 1);

  typedef enum logic [1:0] {
    STATE_FLUSH,
    STATE_INIT,
    STATE_UP
  } link_state_t;

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int index = 6; index >= 0; index--) begin
      result[index] = result[index+1] ^ value[index];
    end
    return result;
  endfunction

  link_state_t state_q;
  link_state_t state_next;
  logic [2:0]  flush_timer_q;
  logic [3:0]  init_timer_q;
  logic        any_reset;
  logic        far_restart;
  logic        leave_up;
  logic        become_up;

  logic        init_arrived;
  logic        config_arrived;
  logic [7:0]  field_p;
  logic [4:0]  field_depth;
  logic        field_ack;
  logic        field_up;
  logic        field_abandon;
  logic [2:0]  field_lane;

  logic        got_init_q;
  logic        got_ack_q;
  logic        far_abandon_q;
  logic [7:0]  far_p_q;

  logic [7:0]  returned_q;
  logic [7:0]  popped_next;
  logic [7:0]  returned_next;
  logic [2:0]  queue_credit_q;

  // INIT and CONFIG fields, body[67:28] in the mailbox word
  assign field_p = control_word[39:32];
  assign field_depth = control_word[23:19];
  assign field_ack = control_word[18];
  assign field_up = control_word[17];
  assign field_abandon = control_word[16];
  assign field_lane = control_word[15:13];

  // an INIT that arrives while the lane is held in reset or flushing belongs to
  // an earlier exchange, or is a stale mailbox word after a receive reset
  // a down lane ignores every INIT, so that only LANE_UP and its flush can
  // restart it once its resend is done
  assign init_arrived = control_arrived && !control_word[40] && (field_lane == lane_id)
                      && (state_q != STATE_FLUSH) && !lane_down;
  assign config_arrived = control_arrived && control_word[40];

  // initialization state
  assign any_reset = reset || tx_reset_seen || rx_reset_seen;
  assign far_restart = (state_q == STATE_UP) && init_arrived && !field_ack;
  assign leave_up = (state_q == STATE_UP) && (any_reset || far_restart);
  assign become_up = (state_q == STATE_INIT) && !any_reset && got_init_q && got_ack_q
                   && (ack_count == far_p_q);

  always_comb begin
    state_next = state_q;
    if (any_reset || far_restart) begin
      state_next = STATE_FLUSH;
    end else if ((state_q == STATE_FLUSH) && (flush_timer_q == FLUSH_LAST)) begin
      state_next = STATE_INIT;
    end else if (become_up) begin
      state_next = STATE_UP;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_FLUSH;
      link_up <= 1'b0;
      skid_flush <= 1'b1;
      init_level <= 1'b1;
      init_done <= 1'b0;
    end else begin
      state_q <= state_next;
      link_up <= state_next == STATE_UP;
      skid_flush <= state_next == STATE_FLUSH;
      init_level <= state_next != STATE_UP;
      init_done <= become_up;
    end
  end

  assign up = state_q == STATE_UP;

  always_ff @(posedge clk) begin
    if (any_reset || (state_q != STATE_FLUSH)) begin
      flush_timer_q <= '0;
    end else begin
      flush_timer_q <= flush_timer_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q != STATE_INIT) begin
      init_timer_q <= '0;
    end else begin
      init_timer_q <= init_timer_q + 1'b1;
    end
  end

  // an INIT is written on entry and then every INIT_PERIOD cycles, and once
  // with up set on coming up or when the far end has missed that one
  always_ff @(posedge clk) begin
    if (any_reset || far_restart || (state_q == STATE_FLUSH && state_next == STATE_FLUSH)) begin
      init_request <= 1'b0;
    end else if (state_q == STATE_FLUSH) begin
      init_request <= 1'b1;
    end else if ((state_q == STATE_INIT) && (init_timer_q == INIT_LAST)) begin
      init_request <= 1'b1;
    end else if (become_up) begin
      init_request <= 1'b1;
    end else if ((state_q == STATE_UP) && init_arrived && field_ack && !field_up) begin
      init_request <= 1'b1;
    end else if (init_taken) begin
      init_request <= 1'b0;
    end
  end

  assign init_ack = got_init_q || up;
  assign init_up = up;

  // what the far end told us in this initialization
  always_ff @(posedge clk) begin
    if (any_reset || (state_q != STATE_FLUSH && state_next == STATE_FLUSH)) begin
      got_init_q <= 1'b0;
      got_ack_q <= 1'b0;
    end
    if (init_arrived) begin
      got_init_q <= 1'b1;
      if (field_ack) begin
        got_ack_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      far_p_q <= '0;
      far_depth <= '0;
    end else if (init_arrived) begin
      far_p_q <= field_p;
      far_depth <= field_depth;
    end
  end

  assign init_count = far_p_q;

  // abandon stays set until an initialization completes, so that a second
  // reset during the handshake cannot hide it from either end
  always_ff @(posedge clk) begin
    if (reset && abandon) begin
      init_own_abandon <= 1'b1;
      far_abandon_q <= 1'b0;
    end else begin
      if (state_q == STATE_UP && (reset || leave_up)) begin
        init_own_abandon <= 1'b0;
        far_abandon_q <= 1'b0;
      end
      if (!reset && init_arrived && field_abandon) begin
        far_abandon_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      far_abandon <= 1'b0;
      init_abandon <= 1'b0;
    end else begin
      far_abandon <= init_arrived && field_abandon && (!far_abandon_q || leave_up);
      if (become_up) begin
        init_abandon <= init_own_abandon || far_abandon_q;
      end
    end
  end

  // next data flit on the wire, the start count of a repeated INIT with up set
  always_ff @(posedge clk) begin
    if (reset) begin
      send_count <= '0;
    end else if (become_up) begin
      send_count <= far_p_q;
    end else if (marker_sent) begin
      send_count <= marker_start;
    end else if (flit_sent) begin
      send_count <= send_count + 1'b1;
    end
  end

  // pops into the receive queue
  assign skid_pop = up && !any_reset && !skid_empty_now && (queue_credit_q != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_credit_q <= 3'(RECV_QUEUE_DEPTH);
    end else begin
      queue_credit_q <= queue_credit_q - {2'b00, skid_pop} + {2'b00, recv_take};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recv_valid <= 1'b0;
    end else begin
      recv_valid <= skid_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      recv_flit <= skid_data;
    end
  end

  always_ff @(posedge clk) begin
    skid_empty <= skid_empty_now;
  end

  // P and the credits still to return, P kept through all but a core reset
  assign popped_next = popped_count + {7'd0, skid_pop};

  always_comb begin
    returned_next = returned_q;
    if (p_sent) begin
      returned_next = popped_count;
    end else if (credit_taken) begin
      returned_next = returned_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset && abandon) begin
      popped_count <= '0;
      returned_q <= '0;
      credit_pending <= 1'b0;
    end else if (reset) begin
      returned_q <= popped_count;
      credit_pending <= 1'b0;
    end else begin
      popped_count <= popped_next;
      returned_q <= returned_next;
      credit_pending <= popped_next != returned_next;
    end
  end

  // credit count K from the receive clock
  always_ff @(posedge clk) begin
    ack_count <= from_gray(credit_gray_seen);
  end

  // NACK requests from the receive side
  always_ff @(posedge clk) begin
    if (reset) begin
      nack_request <= 1'b0;
    end else if (request_arrived) begin
      nack_request <= 1'b1;
    end else if (nack_taken) begin
      nack_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_arrived) begin
      nack_expected <= request_word;
    end
  end

  // received NACK and CONFIG words to the top
  always_ff @(posedge clk) begin
    if (reset) begin
      nack_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      nack_valid <= nack_arrived;
      cfg_valid <= config_arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nack_count <= '0;
    end else if (nack_arrived) begin
      nack_count <= nack_word;
    end
  end

  always_ff @(posedge clk) begin
    if (config_arrived) begin
      cfg_word <= control_word[39:0];
    end
  end

endmodule
