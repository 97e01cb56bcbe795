module ofb_send_alloc
  import ofb_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic [7:0]       send_hold,
  input  logic [7:0][7:0]  ack_count,
  input  logic [7:0][4:0]  far_depth,
  output logic [7:0][1:0]  send_kind,
  output logic [7:0][71:0] send_word,

  input  logic [7:0][7:0]  send_count,
  input  logic [7:0][7:0]  write_count,
  input  logic [7:0]       send_enable,
  input  logic [7:0]       control_enable,
  input  logic [7:0]       rewind,
  input  logic [7:0]       marker_pending,
  input  logic [7:0][7:0]  marker_count,
  input  logic [7:0][71:0] resend_flit,
  input  logic [7:0]       resend_good,
  output logic [7:0]       grant_resend,
  output logic [7:0]       grant_marker,
  output logic [7:0]       cross_new,
  output logic [7:0]       cross_resend,
  output logic [7:0][80:0] cross_word,

  input  logic [7:0]       port_ready,
  input  logic [7:0]       offer_valid,
  input  logic [7:0][80:0] offer_word,
  output logic [7:0]       local_grant,
  output logic [7:0]       take,

  input  logic [7:0][7:0]  source_mask,
  input  logic [7:0]       source_reset,
  input  logic [7:0]       config_send,
  input  logic [21:0]      config_fields
);

  // lane column state, indexed by lane then source
  logic [7:0][7:0]  mask_q;
  logic [7:0]       moved_q;
  logic [7:0]       mapped_q;
  logic [7:0]       config_pending_q;
  logic [7:0][21:0] config_fields_q;
  logic [7:0]       grant_config_q;
  logic [7:0]       grant_marker_q;
  logic [7:0]       grant_resend_q;
  logic [7:0]       grant_own_q;
  logic [7:0]       grant_moved_q;
  logic [7:0][1:0]  share_wait_q;

  // detour chain, one stage a column, eastbound, with a wrap pipe from
  // column 7 back to column 0
  logic [7:0]       chain_valid_q;
  logic [7:0][2:0]  chain_source_q;
  logic [7:0][80:0] chain_word_q;
  logic [1:0]       wrap_valid_q;
  logic [1:0][2:0]  wrap_source_q;
  logic [1:0][80:0] wrap_word_q;
  logic [7:0]       join_turn_q;

  // words of each source on the chain, counted at the source
  logic [7:0][3:0]  queued_q;
  logic [7:0]       left_mid_q;
  logic [7:0]       left_q;
  logic [7:0]       left_now;

  // detour turn, decided at the center from registered requests
  logic [7:0]       want_mid_q;
  logic [7:0]       turn_q;
  logic [7:0]       holder_mid_q;
  logic [7:0]       holder_q;

  logic [7:0]       decide_config;
  logic [7:0]       decide_marker;
  logic [7:0]       decide_resend;
  logic [7:0]       credit_ok;
  logic [7:0]       space_ok;
  logic [7:0]       resend_want;
  logic [7:0]       consume;
  logic [7:0][7:0]  in_flight;
  logic [7:0][7:0]  unacknowledged;
  logic [7:0]       control_ok;
  logic [7:0]       data_ok;
  logic [7:0]       new_ok;
  logic [7:0]       own_candidate;
  logic [7:0]       moved_candidate;
  logic [7:0]       pick_own;
  logic [7:0]       pick_moved;

  logic [7:0]       landed;
  logic [7:0]       chain_free;
  logic [7:0]       chain_kill;
  logic [7:0]       relay_want;
  logic [7:0]       insert_want;
  logic [7:0]       join_relay;
  logic [7:0]       join_insert;
  logic [7:0]       relay_out;
  logic [7:0]       inserted;
  logic [1:0]       wrap_kill;
  logic [1:0]       wrap_advance;

  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [2:0] index;
    round_robin = 8'd0;
    for (int step = 8; step >= 1; step--) begin
      index = last + 3'(step);
      if (request[index]) begin
        round_robin = 8'd0;
        round_robin[index] = 1'b1;
      end
    end
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    encode = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (one_hot[i]) begin
        encode = 3'(i);
      end
    end
  endfunction

  // source map, registered at the lane column and at the source
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int source = 0; source < 8; source++) begin
        if (reset) begin
          mask_q[lane][source] <= 1'b0;
        end else begin
          mask_q[lane][source] <= source_mask[source][lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 8; source++) begin
      if (reset) begin
        moved_q[source] <= 1'b0;
        mapped_q[source] <= 1'b0;
      end else begin
        moved_q[source] <= |(source_mask[source] & ~(8'd1 << source));
        mapped_q[source] <= |source_mask[source];
      end
    end
  end

  // CONFIG words waiting for their lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        config_pending_q[lane] <= 1'b0;
      end else if (config_send[lane]) begin
        config_pending_q[lane] <= 1'b1;
      end else if (decide_config[lane]) begin
        config_pending_q[lane] <= 1'b0;
      end
      if (config_send[lane]) begin
        config_fields_q[lane] <= config_fields;
      end
    end
  end

  // chain moves
  // a stage takes a word only while it is empty or its word crosses now, so
  // no hold ripples back along the chain
  // a word stays at the column of the lane its source is mapped to, and
  // otherwise moves on, so a word survives any change of the map
  // While its source has no lane, in the map hold or while the lane is not
  // up, a word stays where it is. Words left to circle then could lap each
  // other and reach the new lane out of order.
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      landed[column] = chain_valid_q[column] & mask_q[column][chain_source_q[column]];
      chain_kill[column] = chain_valid_q[column] & source_reset[chain_source_q[column]];
      chain_free[column] = ~chain_valid_q[column] | grant_moved_q[column];
      relay_want[column] = chain_valid_q[column] & mapped_q[chain_source_q[column]] & ~landed[column] & ~grant_moved_q[column] & ~chain_kill[column];
      insert_want[column] = offer_valid[column] & moved_q[column] & ~source_reset[column] & ~grant_own_q[column];
    end
    for (int stage = 0; stage < 2; stage++) begin
      wrap_kill[stage] = wrap_valid_q[stage] & source_reset[wrap_source_q[stage]];
    end

    // source c joins the chain at stage c + 1, source 7 at the wrap pipe
    // A source joins while the stage behind its entry is free or holds a word
    // that wants the same stage. The two then take turns, and the word
    // behind waits a cycle when the source goes first, so a source is never
    // shut out by a stream of words from below.
    for (int column = 0; column < 8; column++) begin
      if (column == 7) begin
        join_relay[column] = relay_want[7] & ~wrap_valid_q[0];
        join_insert[column] = insert_want[7] & ~wrap_valid_q[0] & (chain_free[7] | relay_want[7]);
      end else begin
        join_relay[column] = relay_want[column] & chain_free[column + 1];
        join_insert[column] = insert_want[column] & chain_free[column + 1] & (chain_free[column] | relay_want[column]);
      end
      if (join_relay[column] && join_insert[column]) begin
        relay_out[column] = ~join_turn_q[column];
        inserted[column] = join_turn_q[column];
      end else begin
        relay_out[column] = join_relay[column];
        inserted[column] = join_insert[column];
      end
    end

    wrap_advance[0] = wrap_valid_q[0] & mapped_q[wrap_source_q[0]] & ~wrap_kill[0] & ~wrap_valid_q[1];
    wrap_advance[1] = wrap_valid_q[1] & mapped_q[wrap_source_q[1]] & ~wrap_kill[1] & chain_free[0];
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      if (reset) begin
        join_turn_q[column] <= 1'b0;
      end else if (join_relay[column] && join_insert[column]) begin
        join_turn_q[column] <= relay_out[column];
      end
    end
  end

  // words on the chain per source
  // A source goes back to its own lane only once none of its words is left on
  // the chain, because such a word must go round the ring and would leave
  // after newer flits. The count falls two cycles after the send, through
  // the center, so it errs on the side of waiting.
  always_comb begin
    left_now = 8'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (grant_moved_q[lane] && chain_valid_q[lane]) begin
        left_now[chain_source_q[lane]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      left_mid_q <= 8'd0;
      left_q <= 8'd0;
    end else begin
      left_mid_q <= left_now;
      left_q <= left_mid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 8; source++) begin
      if (source_reset[source]) begin
        queued_q[source] <= 4'd0;
      end else if (inserted[source] && !(left_q[source] && queued_q[source] != 4'd0)) begin
        queued_q[source] <= queued_q[source] + 4'd1;
      end else if (!inserted[source] && left_q[source] && queued_q[source] != 4'd0) begin
        queued_q[source] <= queued_q[source] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      if (reset) begin
        chain_valid_q[column] <= 1'b0;
      end else if (column == 0 ? wrap_advance[1] : (relay_out[column - 1] | inserted[column - 1])) begin
        chain_valid_q[column] <= 1'b1;
      end else if (grant_moved_q[column] | relay_out[column] | chain_kill[column]) begin
        chain_valid_q[column] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      if (column == 0) begin
        if (wrap_advance[1]) begin
          chain_source_q[column] <= wrap_source_q[1];
          chain_word_q[column] <= wrap_word_q[1];
        end
      end else if (relay_out[column - 1]) begin
        chain_source_q[column] <= chain_source_q[column - 1];
        chain_word_q[column] <= chain_word_q[column - 1];
      end else if (inserted[column - 1]) begin
        chain_source_q[column] <= 3'(column - 1);
        chain_word_q[column] <= offer_word[column - 1];
      end
    end
  end

  // wrap pipe, two stages over the width of the block
  // Its hops are a third of the width, a little over two columns, but they
  // carry no logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      wrap_valid_q <= '0;
    end else begin
      wrap_valid_q[0] <= relay_out[7] | inserted[7] | (wrap_valid_q[0] & ~wrap_advance[0] & ~wrap_kill[0]);
      wrap_valid_q[1] <= wrap_advance[0] | (wrap_valid_q[1] & ~wrap_advance[1] & ~wrap_kill[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (relay_out[7]) begin
      wrap_source_q[0] <= chain_source_q[7];
      wrap_word_q[0] <= chain_word_q[7];
    end else if (inserted[7]) begin
      wrap_source_q[0] <= 3'd7;
      wrap_word_q[0] <= offer_word[7];
    end
    for (int stage = 1; stage < 2; stage++) begin
      if (wrap_advance[stage - 1]) begin
        wrap_source_q[stage] <= wrap_source_q[stage - 1];
        wrap_word_q[stage] <= wrap_word_q[stage - 1];
      end
    end
  end

  // detour turn
  // requests reach the center and the turn reaches the lanes through a
  // register at mid-span each way, so every lane sees the same turn
  always_ff @(posedge clk) begin
    if (reset) begin
      want_mid_q <= 8'd0;
      turn_q <= 8'd0;
      holder_mid_q <= 8'd0;
      holder_q <= 8'd0;
    end else begin
      want_mid_q <= landed & ~grant_moved_q;
      if (|want_mid_q) begin
        turn_q <= round_robin(want_mid_q, encode(turn_q));
      end
      holder_mid_q <= turn_q;
      holder_q <= holder_mid_q;
    end
  end

  // decision for the next cycle
  // the credit check counts the flit crossing now, so a credit is used in
  // the cycle it arrives and none is held back
  // both outcomes of the crossing are compared ahead because it is known late
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      in_flight[lane] = send_count[lane] - ack_count[lane];
      unacknowledged[lane] = write_count[lane] - ack_count[lane];
      consume[lane] = cross_new[lane] | cross_resend[lane];
      credit_ok[lane] = consume[lane] ? (({1'b0, in_flight[lane]} + 9'd1) < {4'd0, far_depth[lane]}) : (in_flight[lane] < {3'd0, far_depth[lane]});
      space_ok[lane] = cross_new[lane] ? (unacknowledged[lane] < 8'd31) : (unacknowledged[lane] < 8'd32);
      resend_want[lane] = cross_resend[lane] ? (send_count[lane] + 8'd1 != write_count[lane]) : (send_count[lane] != write_count[lane]);
      control_ok[lane] = control_enable[lane] & ~send_hold[lane] & ~rewind[lane] & ~reset;
      data_ok[lane] = control_ok[lane] & send_enable[lane];

      own_candidate[lane] = mask_q[lane][lane] & (queued_q[lane] == 4'd0) & (port_ready[lane] | (offer_valid[lane] & ~grant_own_q[lane]));
      moved_candidate[lane] = landed[lane] & ~grant_moved_q[lane] & ~chain_kill[lane] & holder_q[lane] & (share_wait_q[lane] == 2'd0);

      decide_config[lane] = config_pending_q[lane] & control_ok[lane];
      decide_marker[lane] = ~decide_config[lane] & marker_pending[lane] & control_ok[lane];
      decide_resend[lane] = ~decide_config[lane] & ~marker_pending[lane] & data_ok[lane] & resend_want[lane] & credit_ok[lane];
      new_ok[lane] = ~decide_config[lane] & ~marker_pending[lane] & data_ok[lane] & ~resend_want[lane] & credit_ok[lane] & space_ok[lane];

      // a moved word goes first when it may, which also puts a down lane's
      // resend ahead of new flits
      pick_moved[lane] = new_ok[lane] & moved_candidate[lane];
      pick_own[lane] = new_ok[lane] & ~moved_candidate[lane] & own_candidate[lane];
    end
  end

  // a moved word is granted at most once in four cycles, so the lane's own
  // source keeps three of four
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        share_wait_q[lane] <= 2'd0;
      end else if (pick_moved[lane]) begin
        share_wait_q[lane] <= 2'd3;
      end else if (share_wait_q[lane] != 2'd0) begin
        share_wait_q[lane] <= share_wait_q[lane] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        grant_config_q[lane] <= 1'b0;
        grant_marker_q[lane] <= 1'b0;
        grant_resend_q[lane] <= 1'b0;
        grant_own_q[lane] <= 1'b0;
        grant_moved_q[lane] <= 1'b0;
      end else begin
        grant_config_q[lane] <= decide_config[lane];
        grant_marker_q[lane] <= decide_marker[lane];
        grant_resend_q[lane] <= decide_resend[lane];
        grant_own_q[lane] <= pick_own[lane];
        grant_moved_q[lane] <= pick_moved[lane];
      end
    end
  end

  assign grant_resend = decide_resend;
  assign grant_marker = decide_marker;
  assign local_grant = pick_own;
  assign take = grant_own_q | inserted;

  // transmit crossbar, own source or the word landed in this column
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      cross_word[lane] = grant_own_q[lane] ? offer_word[lane] : chain_word_q[lane];
      cross_new[lane] = (grant_own_q[lane] & offer_valid[lane]) | (grant_moved_q[lane] & chain_valid_q[lane]);
      cross_resend[lane] = grant_resend_q[lane];

      if (grant_config_q[lane]) begin
        send_kind[lane] = SEND_CONFIG;
        send_word[lane] = {20'd0, config_fields_q[lane], 30'd0};
      end else if (grant_marker_q[lane]) begin
        send_kind[lane] = SEND_MARKER;
        send_word[lane] = {64'd0, marker_count[lane]};
      end else if (grant_resend_q[lane]) begin
        send_kind[lane] = resend_good[lane] ? SEND_FLIT : SEND_NONE;
        send_word[lane] = resend_flit[lane];
      end else begin
        send_kind[lane] = cross_new[lane] ? SEND_FLIT : SEND_NONE;
        send_word[lane] = cross_word[lane][71:0];
      end
    end
  end

endmodule
