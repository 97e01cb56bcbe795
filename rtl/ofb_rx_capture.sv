module ofb_rx_capture
  import ofb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [87:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_spare,

  input  logic [6:0]  repair_position,
  input  logic        lane_down,
  input  logic        init_level,
  input  logic [7:0]  popped_count,

  input  logic        skid_reset,
  input  logic        skid_full,
  output logic        skid_load,
  output logic        skid_write,
  output logic [71:0] skid_data,

  output logic [7:0]  credit_gray,

  output logic        nack_load,
  output logic        nack_post,
  output logic [7:0]  nack_post_count,
  output logic        control_load,
  output logic        control_post,
  output logic [40:0] control_post_word,
  output logic        request_post,
  output logic [7:0]  request_post_count
);

  localparam int WIRES = 90;
  localparam logic [6:0] FIRST_SPARE = 7'd89;
  localparam logic [5:0] NACK_REPEAT = 6'(NACK_PERIOD - 1);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic is_ahead(input logic [7:0] count, input logic [7:0] reference);
    logic [7:0] distance;
    distance = count - reference;
    return (distance != 8'd0) && !distance[7];
  endfunction

  logic [WIRES-1:0] wires_q;
  logic [6:0]       repair_seen;
  logic [88:0]      keep_q;
  logic             repaired_q;
  logic             down_seen;
  logic             init_seen;

  logic [88:0]      unshifted;
  logic             valid;
  logic             credit;
  logic [15:0]      crc_received;
  logic [71:0]      body;
  logic [15:0]      crc_computed;
  logic             good;

  logic [3:0]       word_type;
  logic [7:0]       p_field;
  logic [7:0]       count_field;
  logic             is_nack;
  logic             is_marker;
  logic             is_init;
  logic             is_credit;
  logic             is_config;
  logic             has_p;
  logic             init_up;

  logic             discard_q;
  logic             nack_armed_q;
  logic [7:0]       accepted_q;
  logic [7:0]       sequence_q;
  logic [5:0]       nack_timer_q;
  logic             flit_open;
  logic             in_order;
  logic             accept_if_good;
  logic             step_if_good;
  logic             restart;
  logic             start_ahead;
  logic             error_if_good;
  logic             discard_if_good;
  logic             armed_if_good;
  logic [7:0]       sequence_if_good;
  logic             accept;
  logic             request_open;
  logic             repeat_due;
  logic             request_if_good;
  logic             request_if_bad;
  logic             request_now;

  logic [7:0]       credit_count_q;
  logic [7:0]       credit_lag_q;
  logic [7:0]       credit_count_plus;
  logic [7:0]       p_distance;
  logic             credit_add;
  logic             credit_lagging;
  logic             p_jump;
  logic             p_ahead;
  logic             credit_step_if_good;
  logic             credit_step;
  logic [7:0]       lag_if_good;
  logic [7:0]       lag_if_bad;

  // capture
  always_ff @(posedge clk) begin
    wires_q <= {rx_spare, rx_valid, rx_data};
  end

  // core-side levels, static or slow
  ofb_sync_bus #(.WIDTH(7)) u_repair_sync (
    .clk     (clk),
    .in_async(repair_position),
    .out_sync(repair_seen)
  );

  ofb_sync2 u_down_sync (
    .clk     (clk),
    .in_async(lane_down),
    .out_sync(down_seen)
  );

  ofb_sync2 u_init_sync (
    .clk     (clk),
    .in_async(init_level),
    .out_sync(init_seen)
  );

  always_ff @(posedge clk) begin
    repaired_q <= repair_seen < FIRST_SPARE;
    for (int wire_index = 0; wire_index < 89; wire_index++) begin
      keep_q[wire_index] <= (repair_seen >= FIRST_SPARE) || (7'(wire_index) < repair_seen);
    end
  end

  // inverse shift and check
  always_comb begin
    for (int wire_index = 0; wire_index < 89; wire_index++) begin
      unshifted[wire_index] = keep_q[wire_index] ? wires_q[wire_index] : wires_q[wire_index+1];
    end
  end

  assign valid = unshifted[88];
  assign credit = wires_q[89] && !repaired_q;
  assign crc_received = unshifted[87:72];
  assign body = unshifted[71:0];

  ofb_crc16 u_crc (
    .message({valid, credit, body}),
    .crc    (crc_computed)
  );

  assign good = crc_computed == crc_received;

  // decode as if the word were good, beside the check, and let the check
  // select at the end, because it is the latest signal of the stage
  assign word_type = body[71:68];
  assign p_field = body[67:60];
  assign count_field = body[59:52];
  assign init_up = body[45];
  assign is_nack = !valid && (word_type == WORD_NACK);
  assign is_marker = !valid && (word_type == WORD_MARKER);
  assign is_init = !valid && (word_type == WORD_INIT);
  assign is_credit = !valid && (word_type == WORD_CREDIT);
  assign is_config = !valid && (word_type == WORD_CONFIG);
  assign has_p = is_nack || is_marker || is_init || is_credit || is_config;

  // data flits
  assign flit_open = valid && !discard_q && !down_seen && !skid_reset;
  assign in_order = sequence_q == accepted_q;
  assign accept_if_good = flit_open && in_order && !skid_full;
  assign step_if_good = flit_open && (!in_order || !skid_full);

  // a marker restarts the sequence once the lane is up, because a marker taken
  // during initialization lets a flit be popped after INIT has reported P.
  // an INIT with up set restarts it too, but not while a NACK is out for an
  // error, because that NACK would rewind the far end after the restart.
  assign restart = (is_marker && !init_seen) || (is_init && init_up && !nack_armed_q);
  assign start_ahead = is_ahead(count_field, accepted_q);
  assign error_if_good = (flit_open && in_order && skid_full) || (restart && start_ahead);

  always_comb begin
    discard_if_good = discard_q;
    armed_if_good = nack_armed_q;
    sequence_if_good = sequence_q;
    if (error_if_good) begin
      discard_if_good = 1'b1;
      armed_if_good = 1'b1;
    end else if (restart) begin
      discard_if_good = 1'b0;
      armed_if_good = 1'b0;
    end
    if (restart) begin
      sequence_if_good = count_field;
    end else if (step_if_good) begin
      sequence_if_good = sequence_q + 1'b1;
    end
  end

  assign accept = good && accept_if_good;

  // hold A and R at P and discard for as long as the skid buffer is flushed,
  // because a marker or an INIT with up set from an exchange that a reset cut
  // short can still arrive, and the flits behind it cannot be written.
  // popped_count does not change during the flush.
  always_ff @(posedge clk) begin
    if (reset) begin
      discard_q <= 1'b1;
      nack_armed_q <= 1'b0;
      accepted_q <= '0;
      sequence_q <= '0;
    end else if (skid_reset) begin
      discard_q <= 1'b1;
      nack_armed_q <= 1'b0;
      accepted_q <= popped_count;
      sequence_q <= popped_count;
    end else if (good) begin
      discard_q <= discard_if_good;
      nack_armed_q <= armed_if_good;
      sequence_q <= sequence_if_good;
      if (accept_if_good) begin
        accepted_q <= accepted_q + 1'b1;
      end
    end else begin
      discard_q <= 1'b1;
      nack_armed_q <= 1'b1;
    end
  end

  // the flit is loaded at the write position before the check is known, and
  // the position moves only if it is accepted, so the wide load enable does
  // not wait for the check. a full buffer is not loaded because its write
  // position holds the oldest flit.
  assign skid_load = flit_open && !skid_full;
  assign skid_write = accept;
  assign skid_data = body;

  // negative acknowledge, one for each error and repeated while armed. a
  // second NACK for one error could rewind the far end below a flit accepted
  // since. none is asked for during the flush, which cannot arm.
  // a down lane acts on no word it receives: it asks for no NACK and posts
  // nothing. the flag and counts it keeps meanwhile are set again by the
  // flush that ends the lane down, before down_seen falls.
  // the check selects last here too
  assign request_open = !skid_reset && !down_seen;
  assign repeat_due = nack_armed_q && (nack_timer_q == NACK_REPEAT);
  assign request_if_good = request_open && (error_if_good || repeat_due);
  assign request_if_bad = request_open && (!nack_armed_q || repeat_due);
  assign request_now = good ? request_if_good : request_if_bad;

  always_ff @(posedge clk) begin
    if (reset || skid_reset || !nack_armed_q || request_now) begin
      nack_timer_q <= '0;
    end else begin
      nack_timer_q <= nack_timer_q + 1'b1;
    end
  end

  // a request that meets a busy mailbox is dropped and comes again with the timer
  assign request_post = request_now && !reset;
  assign request_post_count = accepted_q;

  // mailboxes
  assign nack_load = is_nack;
  assign nack_post = good && is_nack && !reset && !down_seen;
  assign nack_post_count = count_field;
  assign control_load = is_init || is_config;
  assign control_post = good && (is_init || is_config) && !reset && !down_seen;
  assign control_post_word = {is_config, body[67:28]};

  // credit count K steps at most one a cycle toward its target, so its Gray
  // copy changes one bit a cycle. an INIT during initialization sets it
  // outright, and the core uses it only once it matches the far P.
  assign credit_add = !has_p && credit;
  assign p_jump = is_init && init_seen;
  assign p_distance = p_field - credit_count_q;
  assign p_ahead = is_ahead(p_field, credit_count_q);
  assign credit_count_plus = credit_count_q + 1'b1;
  assign credit_lagging = credit_lag_q != 8'd0;
  assign credit_step_if_good = has_p ? p_ahead : (credit_lagging || credit_add);

  always_comb begin
    lag_if_good = credit_lag_q;
    if (has_p) begin
      lag_if_good = p_ahead ? p_distance - 1'b1 : '0;
    end else if (credit_lagging && !credit_add) begin
      lag_if_good = credit_lag_q - 1'b1;
    end
  end

  // a bad word only lets K go on toward the target it already has
  assign lag_if_bad = credit_lagging ? credit_lag_q - 1'b1 : credit_lag_q;
  assign credit_step = good ? credit_step_if_good : credit_lagging;

  // the Gray copy is chosen from ready values, not encoded after the choice
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count_q <= '0;
      credit_lag_q <= '0;
      credit_gray <= '0;
    end else if (good && p_jump) begin
      credit_count_q <= p_field;
      credit_lag_q <= '0;
      credit_gray <= to_gray(p_field);
    end else begin
      credit_lag_q <= good ? lag_if_good : lag_if_bad;
      if (credit_step) begin
        credit_count_q <= credit_count_plus;
        credit_gray <= to_gray(credit_count_plus);
      end
    end
  end

  // K crosses into the core clock one Gray bit a cycle, except for the jump
  // to the far P during initialization, which the core reads only once settled
  credit_gray_step: assert property (@(posedge clk) disable iff (reset)
    (!$past(reset) && $past(credit_gray == to_gray(credit_count_q)) && !$past(good && p_jump))
    |-> $countones(credit_gray ^ $past(credit_gray)) <= 1);

endmodule
