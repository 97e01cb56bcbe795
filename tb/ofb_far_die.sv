module ofb_far_die
  import ofb_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [7:0]  clk_tx,
  input  logic [7:0]  rst_tx_n,
  input  logic [7:0]  clk_rx,
  input  logic [7:0]  rst_rx_n,
  input  logic        strict,

  output logic [89:0] tx_wires [8],
  output logic [8:0]  tx_credit_tag [8],
  input  logic [89:0] rx_wires [8],
  input  logic [7:0]  rx_corrupt,

  input  logic [71:0] src_data [8],
  input  logic [7:0]  src_valid,
  output logic [7:0]  src_ready,
  output logic [71:0] col_data [8],
  output logic [7:0]  col_valid,
  input  logic [7:0]  col_credit,
  output logic [4:0]  wake_slot,
  output logic        wake_valid,

  input  logic        command_valid,
  input  logic [3:0]  command_opcode,
  input  logic [2:0]  command_lane,
  input  logic [6:0]  command_repair,
  input  logic        command_raw,
  input  logic [7:0]  rewind_request,
  input  logic [7:0]  overrun,

  output logic [7:0]  link_up,
  output logic [7:0]  lane_active,
  output logic [7:0]  lane_down,
  output int unsigned bad_words,
  output int unsigned dropped_down [8],
  output int unsigned moved_in [8],
  output int unsigned skid_used [8],
  output logic [7:0]  rewind_done
);

  localparam int HOLD = 0;
  localparam int INIT = 1;
  localparam int UP = 2;

  localparam int ACTIVE = 0;
  localparam int GOING_DOWN = 1;
  localparam int DOWN = 2;
  localparam int REOPEN = 3;

  localparam logic [1:0] SEND_FLIT = 2'd1;
  localparam logic [1:0] SEND_MARKER = 2'd2;
  localparam logic [1:0] SEND_CONFIG = 2'd3;

  // lane side signals
  logic        core_hold [8];
  logic [7:0]  init_sequence [8];
  logic [7:0]  init_popped [8];
  int unsigned init_read [8];
  logic        up_level [8];
  logic        down_level [8];
  logic [6:0]  repair_active [8];
  int unsigned skid_read_out [8];
  logic        fifo_write [8];
  logic [98:0] fifo_word [8];
  int unsigned fifo_written [8];
  int unsigned fifo_read_sync [8];
  logic [71:0] skid_head [8];
  int unsigned skid_written_sync [8];
  logic [7:0]  target_sync [8];
  logic [7:0]  nack_sequence_sync [8];
  logic [7:0]  nack_expected [8];
  logic        nack_active_sync [8];
  logic [7:0]  control_written_sync [8];
  logic [71:0] control_words [8][8];
  logic        tx_hold_sync [8];
  logic        rx_hold_sync [8];
  logic [7:0]  init_applied_sync [8];
  int unsigned lane_bad_words [8];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    ofb_far_lane u_lane (
      .clk_core             (clk_core),
      .clk_tx               (clk_tx[lane]),
      .rst_tx_n             (rst_tx_n[lane]),
      .clk_rx               (clk_rx[lane]),
      .rst_rx_n             (rst_rx_n[lane]),
      .lane_id              (3'(lane)),
      .strict               (strict),
      .core_hold            (core_hold[lane]),
      .init_sequence        (init_sequence[lane]),
      .init_popped          (init_popped[lane]),
      .init_read            (init_read[lane]),
      .up_level             (up_level[lane]),
      .down_level           (down_level[lane]),
      .repair               (repair_active[lane]),
      .skid_read            (skid_read_out[lane]),
      .fifo_write           (fifo_write[lane]),
      .fifo_word            (fifo_word[lane]),
      .fifo_written         (fifo_written[lane]),
      .fifo_read_sync       (fifo_read_sync[lane]),
      .skid_head            (skid_head[lane]),
      .skid_written_sync    (skid_written_sync[lane]),
      .target_sync          (target_sync[lane]),
      .nack_sequence_sync   (nack_sequence_sync[lane]),
      .nack_expected        (nack_expected[lane]),
      .nack_active_sync     (nack_active_sync[lane]),
      .control_written_sync (control_written_sync[lane]),
      .control_words        (control_words[lane]),
      .tx_hold_sync         (tx_hold_sync[lane]),
      .rx_hold_sync         (rx_hold_sync[lane]),
      .init_applied_sync    (init_applied_sync[lane]),
      .bad_words            (lane_bad_words[lane]),
      .dropped_down         (dropped_down[lane]),
      .tx_wires             (tx_wires[lane]),
      .tx_credit_tag        (tx_credit_tag[lane]),
      .rx_wires             (rx_wires[lane]),
      .rx_corrupt           (rx_corrupt[lane])
    );
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      skid_used[lane] = skid_written_sync[lane] - skid_read[lane];
  end

  always_comb begin
    bad_words = 0;
    for (int lane = 0; lane < LANES; lane++)
      bad_words = bad_words + lane_bad_words[lane];
  end

  // core reset synchronizer
  logic reset_meta;
  logic reset_sync;
  int post_reset;

  // link control
  int lane_state [8];
  int flush_timer [8];
  logic [7:0] init_target [8];
  logic abandon_pending [8];
  logic abandon_self [8];
  int init_timer [8];
  logic got_init [8];
  logic got_ack [8];
  logic far_abandon_seen [8];
  logic entries_abandoned [8];
  logic came_up [8];
  logic up_init_pending [8];
  logic [7:0] far_popped [8];
  logic [4:0] far_depth [8];
  logic nack_pending [8];
  int nack_timer [8];
  logic [7:0] nack_seen [8];
  logic [7:0] control_read [8];
  logic [7:0] popped [8];
  logic [7:0] popped_eligible [8];
  logic [7:0] popped_returned [8];
  int unsigned skid_read [8];
  logic [7:0] credit_tags [8][64];
  int tag_head [8];
  int tag_count [8];
  int words_without_count [8];
  logic [73:0] send_queue [8][8];
  int send_head [8];
  int send_count [8];

  // replay
  logic [7:0] acked [8];
  logic [7:0] written [8];
  logic [7:0] sent [8];
  logic [7:0] framed [8];
  logic [71:0] replay [8][REPLAY_DEPTH];

  // lane states
  int control_state [8];
  int down_timer [8];
  logic [2:0] source_map [8];
  logic resend_active [8];
  logic resend_done [8];
  logic [7:0] resend_start [8];
  logic [7:0] resend_next [8];
  logic [7:0] resend_end [8];
  logic [6:0] repair_stored [8];
  logic [24:0] config_queue [8];
  logic episode [8];
  logic reply_wait [8];
  int repeat_timer [8];
  int config_head;
  int config_count;
  int config_timer;

  // receive side
  logic [7:0] received [SLOTS];
  int delivered [SLOTS];
  int col_credits [8];
  logic stage_valid [8];
  logic [71:0] stage_flit [8];
  logic stage_completes [8];
  logic [4:0] wake_queue [SLOTS];
  int wake_head;
  int wake_count;
  int port_pointer [8];

  // sources
  logic [7:0] ready_q;
  int grant_lane [8];
  int source_pointer [8];

  logic [7:0] col_valid_q;
  logic wake_valid_q;
  logic lane_popped [8];
  logic [7:0] rewind_seen;

  assign rewind_done = rewind_seen;

  task automatic clear_all();
    post_reset = FLUSH_CYCLES;
    config_head = 0;
    config_count = 0;
    config_timer = 0;
    wake_head = 0;
    wake_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_state[lane] = HOLD;
      flush_timer[lane] = 0;
      abandon_pending[lane] = 1'b1;
      abandon_self[lane] = 1'b0;
      init_timer[lane] = 0;
      got_init[lane] = 1'b0;
      got_ack[lane] = 1'b0;
      far_abandon_seen[lane] = 1'b0;
      entries_abandoned[lane] = 1'b1;
      came_up[lane] = 1'b0;
      up_init_pending[lane] = 1'b0;
      far_popped[lane] = '0;
      far_depth[lane] = 5'(SKID_DEPTH);
      nack_pending[lane] = 1'b0;
      nack_timer[lane] = 0;
      nack_seen[lane] = nack_sequence_sync[lane];
      control_read[lane] = control_written_sync[lane];
      popped[lane] = '0;
      popped_eligible[lane] = '0;
      popped_returned[lane] = '0;
      tag_head[lane] = 0;
      tag_count[lane] = 0;
      words_without_count[lane] = 0;
      send_head[lane] = 0;
      send_count[lane] = 0;
      acked[lane] = '0;
      written[lane] = '0;
      sent[lane] = '0;
      framed[lane] = '0;
      control_state[lane] = ACTIVE;
      down_timer[lane] = 0;
      episode[lane] = 1'b0;
      reply_wait[lane] = 1'b0;
      repeat_timer[lane] = 0;
      source_map[lane] = 3'(lane);
      resend_active[lane] = 1'b0;
      resend_done[lane] = 1'b0;
      resend_start[lane] = '0;
      resend_next[lane] = '0;
      resend_end[lane] = '0;
      repair_stored[lane] = REPAIR_NONE;
      repair_active[lane] = REPAIR_NONE;
      col_credits[lane] = COL_CREDITS;
      stage_valid[lane] = 1'b0;
      stage_flit[lane] = '0;
      stage_completes[lane] = 1'b0;
      port_pointer[lane] = 0;
      grant_lane[lane] = lane;
      source_pointer[lane] = 0;
      for (int entry = 0; entry < 64; entry++)
        credit_tags[lane][entry] = '0;
      for (int entry = 0; entry < 8; entry++)
        send_queue[lane][entry] = '0;
      for (int entry = 0; entry < REPLAY_DEPTH; entry++)
        replay[lane][entry] = '0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      received[slot] = '0;
      delivered[slot] = 0;
      wake_queue[slot] = '0;
    end
    for (int entry = 0; entry < 8; entry++)
      config_queue[entry] = '0;
  endtask

  initial begin
    reset_meta = 1'b1;
    reset_sync = 1'b1;
    ready_q = '0;
    rewind_seen = '0;
    col_valid_q = '0;
    wake_valid_q = 1'b0;
    wake_slot = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      core_hold[lane] = 1'b1;
      skid_read[lane] = 0;
      init_target[lane] = '0;
      init_sequence[lane] = '0;
      init_popped[lane] = '0;
      init_read[lane] = 0;
      up_level[lane] = 1'b0;
      down_level[lane] = 1'b0;
      skid_read_out[lane] = 0;
      fifo_write[lane] = 1'b0;
      fifo_word[lane] = '0;
      col_data[lane] = '0;
      moved_in[lane] = 0;
    end
    clear_all();
  end

  assign src_ready = ready_q & {8{!reset_sync}};
  assign col_valid = col_valid_q & {8{!reset_sync}};
  assign wake_valid = wake_valid_q && !reset_sync;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      link_up[lane] = (lane_state[lane] == UP);
      lane_active[lane] = (control_state[lane] == ACTIVE);
      lane_down[lane] = (control_state[lane] == DOWN && resend_done[lane] && !resend_active[lane]);
    end
  end

  function automatic logic marked_down(input int lane);
    return control_state[lane] == GOING_DOWN || control_state[lane] == DOWN;
  endfunction

  function automatic int next_lane_up(input int lane);
    for (int step = 1; step < LANES; step++) begin
      if (lane_state[(lane + step) % LANES] == UP && control_state[(lane + step) % LANES] == ACTIVE)
        return (lane + step) % LANES;
    end
    return lane;
  endfunction

  function automatic logic [7:0] distance(input logic [7:0] later, input logic [7:0] earlier);
    return later - earlier;
  endfunction

  // an overrunning lane is held to its replay depth alone, past the skid depth that the near die reported
  function automatic logic credit_open(input int lane);
    return (overrun[lane] || distance(sent[lane], acked[lane]) < 8'(far_depth[lane]))
           && distance(written[lane], acked[lane]) < 8'(REPLAY_DEPTH);
  endfunction

  task automatic push_send(input int lane, input logic [1:0] kind, input logic [71:0] body);
    if (send_count[lane] >= 8)
      fail($sformatf("far die lane %0d: send buffer overflow", lane));
    send_queue[lane][(send_head[lane] + send_count[lane]) % 8] = {kind, body};
    send_count[lane] = send_count[lane] + 1;
  endtask

  task automatic queue_config(input logic [2:0] opcode, input int lane, input logic [7:0] count, input logic [6:0] repair);
    if (config_count >= 8)
      fail("far die: CONFIG queue overflow");
    config_queue[(config_head + config_count) % 8] = {episode[lane], opcode, 3'(lane), count, repair, 3'd0};
    config_count = config_count + 1;
  endtask

  task automatic enter_init(input int lane);
    lane_state[lane] = INIT;
    init_timer[lane] = 0;
    got_init[lane] = 1'b0;
    got_ack[lane] = 1'b0;
    up_init_pending[lane] = 1'b0;
    nack_pending[lane] = 1'b0;
    send_count[lane] = 0;
    tag_count[lane] = 0;
    popped_eligible[lane] = popped[lane];
    popped_returned[lane] = popped[lane];
    words_without_count[lane] = 0;
    // both abandon notices are kept through every new initialization until the lane has come up
    if (came_up[lane]) begin
      abandon_self[lane] = 1'b0;
      far_abandon_seen[lane] = 1'b0;
    end
    came_up[lane] = 1'b0;
    abandon_self[lane] = abandon_self[lane] || abandon_pending[lane];
    abandon_pending[lane] = 1'b0;
    init_popped[lane] <= popped[lane];
    init_read[lane] <= skid_read[lane];
    init_target[lane] = init_target[lane] + 8'd1;
    init_sequence[lane] <= init_target[lane];
  endtask

  task automatic record_init(input int lane, input logic [71:0] body);
    got_init[lane] = 1'b1;
    far_popped[lane] = body[67:60];
    far_depth[lane] = body[51:47];
    if (body[46])
      got_ack[lane] = 1'b1;
    // only the first notice of a core reset clears the receive side, on a lane that has come up since
    // the last clear. a late notice on a lane that was held in a reset would remove slices of new slots.
    if (body[44] && !far_abandon_seen[lane]) begin
      far_abandon_seen[lane] = 1'b1;
      if (!entries_abandoned[lane]) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          received[slot] = '0;
          delivered[slot] = 0;
        end
        for (int other = 0; other < LANES; other++)
          entries_abandoned[other] = 1'b1;
      end
    end
  endtask

  task automatic come_up(input int lane);
    lane_state[lane] = UP;
    entries_abandoned[lane] = 1'b0;
    send_count[lane] = 0;
    up_init_pending[lane] = 1'b1;
    acked[lane] = far_popped[lane];
    sent[lane] = far_popped[lane];
    framed[lane] = far_popped[lane];
    if (abandon_self[lane] || far_abandon_seen[lane])
      written[lane] = far_popped[lane];
    came_up[lane] = 1'b1;
  endtask

  task automatic write_word(input int lane, input logic valid, input logic [71:0] body, input logic carries_count,
                            output logic [98:0] word);
    logic credit;
    logic [8:0] tag;
    tag = '0;
    credit = 1'b0;
    if (carries_count) begin
      if (popped_eligible[lane] != popped_returned[lane]) begin
        credit = (repair_active[lane] == REPAIR_NONE);
        tag = {1'b1, credit_tags[lane][tag_head[lane] % 64]};
      end
      tag_head[lane] = tag_head[lane] + int'(distance(popped_eligible[lane], popped_returned[lane]));
      tag_count[lane] = tag_count[lane] - int'(distance(popped_eligible[lane], popped_returned[lane]));
      popped_returned[lane] = popped_eligible[lane];
      words_without_count[lane] = 0;
    end else begin
      if (popped_eligible[lane] != popped_returned[lane] && repair_active[lane] == REPAIR_NONE) begin
        credit = 1'b1;
        tag = {1'b1, credit_tags[lane][tag_head[lane] % 64]};
        tag_head[lane] = tag_head[lane] + 1;
        tag_count[lane] = tag_count[lane] - 1;
        popped_returned[lane] = popped_returned[lane] + 8'd1;
      end
      words_without_count[lane] = words_without_count[lane] + 1;
    end
    word = {tag, pack_word(credit, valid, body, repair_active[lane])};
  endtask

  always @(posedge clk_core) begin
    logic fifo_write_next [8];
    logic [98:0] fifo_word_next [8];
    logic hold;
    logic [71:0] body;
    logic [73:0] entry;
    logic [7:0] expected;
    int lane;
    int mapped;
    int slot;
    int slice;
    logic [7:0] ready_next;
    logic resent;
    logic offered;
    logic abandoned;

    reset_meta <= !rst_core_n;
    reset_sync <= reset_meta;
    wake_valid_q <= 1'b0;
    col_valid_q <= '0;
    for (int index = 0; index < LANES; index++) begin
      fifo_write_next[index] = 1'b0;
      fifo_word_next[index] = '0;
      lane_popped[index] = 1'b0;
    end
    ready_next = '0;

    if (reset_sync) begin
      clear_all();
    end else begin
      if (post_reset > 0)
        post_reset = post_reset - 1;
      if (config_timer > 0)
        config_timer = config_timer - 1;

      // collector credits
      for (int port = 0; port < LANES; port++)
        col_credits[port] = col_credits[port] + int'(col_credit[port]);

      // hold and initialization entry
      for (lane = 0; lane < LANES; lane++) begin
        if (flush_timer[lane] > 0)
          flush_timer[lane] = flush_timer[lane] - 1;
        hold = post_reset > 0 || flush_timer[lane] > 0 || tx_hold_sync[lane] || rx_hold_sync[lane];
        if (hold) begin
          lane_state[lane] = HOLD;
          send_count[lane] = 0;
        end else if (lane_state[lane] == HOLD) begin
          enter_init(lane);
        end
      end

      // words received from the far end
      for (lane = 0; lane < LANES; lane++) begin
        if (control_read[lane] != control_written_sync[lane]) begin
          body = control_words[lane][control_read[lane] % 8];
          control_read[lane] = control_read[lane] + 8'd1;
          // words that arrive before the receive side has been flushed belong to the last exchange
          if (!marked_down(lane)
              && (lane_state[lane] == UP || lane_state[lane] == INIT && init_applied_sync[lane] == init_target[lane])) begin
            case (body[71:68])
              WORD_NACK: begin
                expected = body[59:52];
                if (lane_state[lane] == UP && distance(expected, acked[lane]) <= distance(sent[lane], acked[lane])) begin
                  sent[lane] = expected;
                  push_send(lane, SEND_MARKER, {64'd0, expected});
                end
              end
              WORD_INIT: begin
                if (lane_state[lane] == INIT) begin
                  record_init(lane, body);
                  if (got_init[lane] && got_ack[lane])
                    come_up(lane);
                end else if (!body[46]) begin
                  enter_init(lane);
                  record_init(lane, body);
                end else if (!body[45]) begin
                  up_init_pending[lane] = 1'b1;
                end
              end
              WORD_CONFIG: begin
                mapped = int'(body[47:45]);
                // the first reply of the current episode starts the resend, and a later copy of it
                // changes nothing
                if (body[50:48] == CONFIG_DOWN_REPLY && control_state[mapped] == DOWN && reply_wait[mapped]
                    && body[51] == episode[mapped]) begin
                  reply_wait[mapped] = 1'b0;
                  abandoned = lane_state[mapped] == INIT && (abandon_self[mapped] || far_abandon_seen[mapped]);
                  resend_start[mapped] = body[44:37];
                  resend_next[mapped] = body[44:37];
                  resend_end[mapped] = abandoned ? body[44:37] : written[mapped];
                  resend_active[mapped] = 1'b1;
                  resend_done[mapped] = 1'b0;
                end
              end
              default: ;
            endcase
          end
        end
      end

      // a rewind of two flits without a NACK, so that the near die receives a marker whose start
      // lies behind its accepted count and must drop the two flits as repeats
      for (lane = 0; lane < LANES; lane++) begin
        if (rewind_request[lane] != rewind_seen[lane] && lane_state[lane] == UP && control_state[lane] == ACTIVE
            && send_count[lane] < 4 && distance(sent[lane], acked[lane]) >= 8'd2) begin
          rewind_seen[lane] = rewind_request[lane];
          sent[lane] = sent[lane] - 8'd2;
          push_send(lane, SEND_MARKER, {64'd0, sent[lane]});
        end
      end

      // negative acknowledge requests from the receive side
      for (lane = 0; lane < LANES; lane++) begin
        if (nack_sequence_sync[lane] != nack_seen[lane]) begin
          nack_seen[lane] = nack_sequence_sync[lane];
          nack_pending[lane] = lane_state[lane] != HOLD && !marked_down(lane);
          nack_timer[lane] = NACK_PERIOD;
        end else if (nack_active_sync[lane] && lane_state[lane] != HOLD && !marked_down(lane)) begin
          nack_timer[lane] = nack_timer[lane] - 1;
          if (nack_timer[lane] <= 0) begin
            nack_pending[lane] = 1'b1;
            nack_timer[lane] = NACK_PERIOD;
          end
        end
      end

      // word choice
      for (lane = 0; lane < LANES; lane++) begin
        if (lane_state[lane] != HOLD && fifo_written[lane] - fifo_read_sync[lane] < FIFO_DEPTH - 2) begin
          if (lane_state[lane] == INIT)
            init_timer[lane] = init_timer[lane] - 1;
          if (marked_down(lane)) begin
            if (popped_eligible[lane] != popped_returned[lane] && repair_active[lane] == REPAIR_NONE) begin
              write_word(lane, 1'b0, '0, 1'b0, fifo_word_next[lane]);
              fifo_write_next[lane] = 1'b1;
            end
          end else if (nack_pending[lane]) begin
            nack_pending[lane] = 1'b0;
            write_word(lane, 1'b0, body_nack(popped_eligible[lane], nack_expected[lane]), 1'b1, fifo_word_next[lane]);
            fifo_write_next[lane] = 1'b1;
          end else if (lane_state[lane] == INIT && init_timer[lane] <= 0 || up_init_pending[lane]) begin
            write_word(lane, 1'b0,
                       body_init(popped_eligible[lane], framed[lane], 5'(SKID_DEPTH),
                                 got_init[lane], up_init_pending[lane], abandon_self[lane], 3'(lane)),
                       1'b1, fifo_word_next[lane]);
            fifo_write_next[lane] = 1'b1;
            up_init_pending[lane] = 1'b0;
            if (lane_state[lane] == INIT)
              init_timer[lane] = INIT_PERIOD;
          end else if (repair_active[lane] != REPAIR_NONE && popped_eligible[lane] != popped_returned[lane]
                       && (send_count[lane] == 0 || words_without_count[lane] >= 2)) begin
            write_word(lane, 1'b0, body_credit(popped_eligible[lane]), 1'b1, fifo_word_next[lane]);
            fifo_write_next[lane] = 1'b1;
          end else if (send_count[lane] > 0 && lane_state[lane] == UP) begin
            entry = send_queue[lane][send_head[lane]];
            send_head[lane] = (send_head[lane] + 1) % 8;
            send_count[lane] = send_count[lane] - 1;
            case (entry[73:72])
              SEND_FLIT: begin
                write_word(lane, 1'b1, entry[71:0], 1'b0, fifo_word_next[lane]);
                framed[lane] = framed[lane] + 8'd1;
              end
              SEND_MARKER: begin
                write_word(lane, 1'b0, body_marker(popped_eligible[lane], entry[7:0]), 1'b1, fifo_word_next[lane]);
                framed[lane] = entry[7:0];
              end
              default: begin
                body = entry[71:0];
                body[67:60] = popped_eligible[lane];
                write_word(lane, 1'b0, body, 1'b1, fifo_word_next[lane]);
              end
            endcase
            fifo_write_next[lane] = 1'b1;
          end else if (popped_eligible[lane] != popped_returned[lane] && repair_active[lane] == REPAIR_NONE) begin
            write_word(lane, 1'b0, '0, 1'b0, fifo_word_next[lane]);
            fifo_write_next[lane] = 1'b1;
          end
        end
      end

      // credits received
      for (lane = 0; lane < LANES; lane++) begin
        if (lane_state[lane] == UP) begin
          if (ahead(target_sync[lane], acked[lane]))
            acked[lane] = acked[lane] + 8'd1;
          if (strict && control_state[lane] == ACTIVE && ahead(acked[lane], sent[lane]))
            fail($sformatf("far die lane %0d: credit returned for a flit that was never sent (K %0d, S %0d)", lane, acked[lane], sent[lane]));
        end
      end

      // collector output and wakeups
      if (wake_count > 0) begin
        wake_valid_q <= 1'b1;
        wake_slot <= wake_queue[wake_head];
        wake_head = (wake_head + 1) % SLOTS;
        wake_count = wake_count - 1;
      end
      for (int port = 0; port < LANES; port++) begin
        col_valid_q[port] <= stage_valid[port];
        col_data[port] <= stage_flit[port];
        if (stage_valid[port] && stage_completes[port]) begin
          wake_queue[(wake_head + wake_count) % SLOTS] = stage_flit[port][71:67];
          wake_count = wake_count + 1;
        end
        stage_valid[port] = 1'b0;
        stage_completes[port] = 1'b0;
      end

      // skid pops: stale flits first, then one delivery a port
      for (lane = 0; lane < LANES; lane++) begin
        if (lane_state[lane] == UP && skid_written_sync[lane] != skid_read[lane]) begin
          slot = int'(skid_head[lane][71:67]);
          slice = int'(skid_head[lane][66:64]);
          if (received[slot][slice]) begin
            if (strict)
              fail($sformatf("far die lane %0d: slot %0d slice %0d arrived a second time", lane, slot, slice));
            pop_skid(lane);
          end
        end
      end
      for (int port = 0; port < LANES; port++) begin
        for (int step = 0; step < LANES; step++) begin
          lane = (port_pointer[port] + step) % LANES;
          if (!lane_popped[lane] && !stage_valid[port] && lane_state[lane] == UP
              && skid_written_sync[lane] != skid_read[lane] && int'(skid_head[lane][66:64]) == port
              && col_credits[port] > 0) begin
            slot = int'(skid_head[lane][71:67]);
            stage_valid[port] = 1'b1;
            stage_flit[port] = skid_head[lane];
            col_credits[port] = col_credits[port] - 1;
            received[slot][port] = 1'b1;
            delivered[slot] = delivered[slot] + 1;
            if (delivered[slot] == LANES) begin
              stage_completes[port] = 1'b1;
              received[slot] = '0;
              delivered[slot] = 0;
            end
            port_pointer[port] = (lane + 1) % LANES;
            if (lane != port)
              moved_in[port] = moved_in[port] + 1;
            pop_skid(lane);
          end
        end
      end

      // source transfers
      for (int source = 0; source < LANES; source++) begin
        if (src_valid[source] && ready_q[source]) begin
          lane = grant_lane[source];
          replay[lane][written[lane] % REPLAY_DEPTH] = src_data[source];
          if (sent[lane] == written[lane] && lane_state[lane] == UP) begin
            push_send(lane, SEND_FLIT, src_data[source]);
            sent[lane] = sent[lane] + 8'd1;
          end
          written[lane] = written[lane] + 8'd1;
        end
      end

      // lane-state controller
      if (command_valid)
        run_command();
      for (lane = 0; lane < LANES; lane++) begin
        if (control_state[lane] == GOING_DOWN) begin
          if (down_timer[lane] > 0)
            down_timer[lane] = down_timer[lane] - 1;
          if (down_timer[lane] == 0 && skid_written_sync[lane] == skid_read[lane]) begin
            queue_config(CONFIG_LANE_DOWN, lane, popped[lane], 7'd0);
            control_state[lane] = DOWN;
            reply_wait[lane] = 1'b1;
            repeat_timer[lane] = CONFIG_REPEAT;
          end
        end

        // LANE_DOWN is repeated until its reply arrives, and LANE_UP until the lane is up
        if (control_state[lane] == DOWN && reply_wait[lane] || control_state[lane] == REOPEN && lane_state[lane] != UP) begin
          if (repeat_timer[lane] > 0) begin
            repeat_timer[lane] = repeat_timer[lane] - 1;
          end else if (config_count == 0) begin
            if (control_state[lane] == DOWN)
              queue_config(CONFIG_LANE_DOWN, lane, popped[lane], 7'd0);
            else
              queue_config(CONFIG_LANE_UP, lane, 8'd0, repair_stored[lane]);
            repeat_timer[lane] = CONFIG_REPEAT;
          end
        end
        if (control_state[lane] == REOPEN && lane_state[lane] == UP) begin
          control_state[lane] = ACTIVE;
          source_map[lane] = 3'(lane);
          resend_done[lane] = 1'b0;
        end
      end

      // top words: config, resend, lane-down resend
      for (lane = 0; lane < LANES; lane++) begin
        if (lane_state[lane] == UP && send_count[lane] < 4) begin
          if (config_count > 0 && config_timer == 0 && config_lane(config_queue[config_head]) == lane
              && control_state[lane] == ACTIVE) begin
            entry = config_queue[config_head];
            push_send(lane, SEND_CONFIG, body_config(8'd0, entry[24], entry[23:21], entry[20:18], entry[17:10], entry[9:3]));
            config_head = (config_head + 1) % 8;
            config_count = config_count - 1;
            config_timer = CONFIG_SPACING;
          end else if (control_state[lane] == ACTIVE && sent[lane] != written[lane]) begin
            if (credit_open(lane)) begin
              push_send(lane, SEND_FLIT, replay[lane][sent[lane] % REPLAY_DEPTH]);
              sent[lane] = sent[lane] + 8'd1;
            end
          end else if (control_state[lane] == ACTIVE) begin
            resent = 1'b0;
            for (int down = 0; down < LANES; down++) begin
              if (!resent && resend_active[down] && resend_next[down] != resend_end[down]
                  && int'(source_map[down]) == lane && credit_open(lane)
                  && sent[lane] == written[lane]) begin
                resent = 1'b1;
                replay[lane][written[lane] % REPLAY_DEPTH] = replay[down][resend_next[down] % REPLAY_DEPTH];
                push_send(lane, SEND_FLIT, replay[down][resend_next[down] % REPLAY_DEPTH]);
                sent[lane] = sent[lane] + 8'd1;
                written[lane] = written[lane] + 8'd1;
                resend_next[down] = resend_next[down] + 8'd1;
              end
            end
          end
        end
      end
      for (lane = 0; lane < LANES; lane++) begin
        if (resend_active[lane] && resend_next[lane] == resend_end[lane]) begin
          resend_active[lane] = 1'b0;
          resend_done[lane] = 1'b1;
          written[lane] = resend_start[lane];
          sent[lane] = resend_start[lane];
        end
      end

      // source grants for the next cycle
      for (lane = 0; lane < LANES; lane++) begin
        if (lane_state[lane] == UP && control_state[lane] == ACTIVE && sent[lane] == written[lane]
            && send_count[lane] < 2 && credit_open(lane) && !resend_into(lane) && !config_for(lane)) begin
          offered = 1'b0;
          for (int step = 0; step < LANES && !offered; step++) begin
            mapped = (source_pointer[lane] + step) % LANES;
            if (int'(source_map[mapped]) == lane && source_free(mapped) && src_valid[mapped]) begin
              ready_next[mapped] = 1'b1;
              grant_lane[mapped] = lane;
              source_pointer[lane] = (mapped + 1) % LANES;
              offered = 1'b1;
            end
          end
          for (int step = 0; step < LANES && !offered; step++) begin
            mapped = (source_pointer[lane] + step) % LANES;
            if (int'(source_map[mapped]) == lane && source_free(mapped)) begin
              ready_next[mapped] = 1'b1;
              grant_lane[mapped] = lane;
              offered = 1'b1;
            end
          end
        end
      end
    end

    for (lane = 0; lane < LANES; lane++) begin
      popped_eligible[lane] = popped[lane];
      fifo_write[lane] <= fifo_write_next[lane];
      fifo_word[lane] <= fifo_word_next[lane];
      core_hold[lane] <= reset_sync || post_reset > 0 || flush_timer[lane] > 0;
      up_level[lane] <= (lane_state[lane] == UP);
      down_level[lane] <= (control_state[lane] == GOING_DOWN || control_state[lane] == DOWN);
      skid_read_out[lane] <= skid_read[lane];
    end
    ready_q <= ready_next;
  end

  task automatic pop_skid(input int lane);
    credit_tags[lane][(tag_head[lane] + tag_count[lane]) % 64] = skid_head[lane][71:64];
    tag_count[lane] = tag_count[lane] + 1;
    skid_read[lane] = skid_read[lane] + 1;
    popped[lane] = popped[lane] + 8'd1;
    lane_popped[lane] = 1'b1;
  endtask

  function automatic int config_lane(input logic [24:0] entry);
    int lane;
    lane = int'(entry[20:18]);
    if (entry[23:21] == CONFIG_LANE_DOWN)
      return int'(source_map[lane]);
    return next_lane_up(lane);
  endfunction

  function automatic logic config_for(input int lane);
    return config_count > 0 && config_timer == 0 && config_lane(config_queue[config_head]) == lane;
  endfunction

  function automatic logic resend_into(input int lane);
    for (int down = 0; down < LANES; down++) begin
      if (resend_active[down] && int'(source_map[down]) == lane)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic source_free(input int source);
    return control_state[source] == ACTIVE || resend_done[source];
  endfunction

  task automatic take_down(input int lane);
    control_state[lane] = GOING_DOWN;
    down_timer[lane] = DOWN_WAIT;
    episode[lane] = !episode[lane];
    resend_done[lane] = 1'b0;
    source_map[lane] = 3'(next_lane_up(lane));
  endtask

  task automatic reopen(input int lane);
    control_state[lane] = REOPEN;
    repeat_timer[lane] = CONFIG_REPEAT;
    repair_active[lane] = repair_stored[lane];
    flush_timer[lane] = FLUSH_CYCLES;
    lane_state[lane] = HOLD;
    send_count[lane] = 0;
  endtask

  task automatic run_command();
    int lane;
    lane = int'(command_lane);
    // a raw command is sent as given, with the lane's current episode, whatever the state of its
    // lane, and changes nothing here
    if (command_raw) begin
      queue_config(command_opcode[2:0], lane, 8'd0, command_repair);
      return;
    end
    case (command_opcode)
      CONFIG_LANE_DOWN: begin
        if (control_state[lane] == ACTIVE)
          take_down(lane);
      end
      CONFIG_REPAIR: begin
        if (control_state[lane] == DOWN) begin
          queue_config(CONFIG_REPAIR, lane, 8'd0, command_repair);
          repair_stored[lane] = command_repair;
        end
      end
      // only once the reply has come and the resend onto the shared lane is done
      CONFIG_LANE_UP: begin
        if (control_state[lane] == DOWN && resend_done[lane] && !resend_active[lane]) begin
          queue_config(CONFIG_LANE_UP, lane, 8'd0, repair_stored[lane]);
          reopen(lane);
        end
      end
      default: ;
    endcase
  endtask

endmodule
