module ofb_lane_ctrl
  import ofb_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic [7:0]       cfg_valid,
  input  logic [7:0][39:0] cfg_word,
  input  logic [7:0]       link_up,
  input  logic [7:0][7:0]  popped_count,
  input  logic [7:0]       skid_empty,
  input  logic [7:0]       queue_empty,
  input  logic [7:0]       down_done,
  input  logic [7:0]       far_abandon,

  output logic [7:0]       lane_reset,
  output logic [7:0]       lane_abandon,
  output logic [7:0]       lane_down,
  output logic [7:0][6:0]  repair_pos,

  output logic [7:0]       lane_gate_enable,
  output logic             replay_gate_enable,
  output logic             stage_gate_enable,

  output logic [7:0][7:0]  source_mask,
  output logic [7:0]       down_start,
  output logic [7:0][7:0]  down_count,
  output logic [7:0]       down_abandon,
  output logic [7:0]       source_flush,
  output logic             hold_start,
  output logic [7:0]       config_send,
  output logic [21:0]      config_fields,
  output logic             receive_clear
);

  localparam logic [1:0] STATE_INIT = 2'd0;
  localparam logic [1:0] STATE_UP = 2'd1;
  localparam logic [1:0] STATE_DOWN = 2'd2;

  localparam int REPLY_WAIT = 32;
  localparam int CLOSE_WAIT = 8;
  localparam int MAP_HOLD = 12;
  localparam int MAP_SWITCH = 6;
  // the flush also covers the two cycles the lane gate takes to start
  localparam int LANE_FLUSH = FLUSH_CYCLES + 2;
  localparam int FAR_RESET_WAIT = 1024;

  // lane outputs, registered at the controller
  logic [7:0]       cfg_valid_q;
  logic [7:0][21:0] cfg_fields_q;
  logic [7:0]       link_up_q;
  logic [7:0][7:0]  popped_q;
  logic [7:0]       skid_empty_q;
  logic [7:0]       queue_empty_q;
  logic [7:0]       down_done_q;
  logic [7:0]       far_abandon_q;

  logic [7:0]       intake_valid_q;
  logic [7:0][21:0] intake_fields_q;
  logic [7:0]       intake_pick;

  logic             command_valid_q;
  logic             command_episode_q;
  logic [2:0]       command_opcode_q;
  logic [2:0]       command_lane_q;
  logic [7:0]       command_count_q;
  logic [6:0]       command_repair_q;

  logic [7:0][1:0]  state_q;
  logic [7:0]       displaced_q;
  logic [7:0][5:0]  drain_count_q;
  logic [7:0]       reply_due_q;
  logic [7:0]       closing_q;
  logic [7:0][3:0]  close_count_q;
  logic [7:0][4:0]  flush_count_q;
  logic [4:0]       core_flush_count_q;
  logic [7:0]       gate_q;
  logic [7:0]       gate_next;

  logic             far_notice;
  logic             far_first;
  logic             far_start;
  logic             down_hold;
  logic [10:0]      far_wait_q;
  logic [7:0]       abandoned_q;
  logic [7:0]       noticed_q;
  logic [7:0]       held_q;
  logic [7:0]       episode_q;
  logic [7:0]       opened_q;
  logic [7:0][1:0]  source_flush_q;
  logic [7:0]       comes_up;
  logic [7:0]       restart;
  logic [7:0]       down_now;
  logic [7:0]       command_new;
  logic [7:0]       command_repeat;
  logic [7:0]       command_current;
  logic [7:0]       command_opens;

  logic [7:0][2:0]  map_q;
  logic [7:0][3:0]  hold_count_q;

  logic [7:0]       lane_is_up;
  logic [7:0]       lane_is_down;
  logic [7:0][2:0]  next_up;
  logic [7:0]       next_up_found;
  logic [2:0]       above;
  logic [7:0]       reply_ready;
  logic [7:0]       reply_pick;
  logic [2:0]       reply_lane;
  logic             command_down;
  logic             command_up;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_q <= 8'd0;
      link_up_q <= 8'd0;
      skid_empty_q <= 8'd0;
      queue_empty_q <= 8'd0;
      down_done_q <= 8'd0;
      far_abandon_q <= 8'd0;
    end else begin
      cfg_valid_q <= cfg_valid;
      link_up_q <= link_up;
      skid_empty_q <= skid_empty;
      queue_empty_q <= queue_empty;
      down_done_q <= down_done;
      far_abandon_q <= far_abandon;
    end
  end

  // episode, opcode, lane, count and repair position of body[51:30]
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      cfg_fields_q[lane] <= cfg_word[lane][23:2];
      popped_q[lane] <= popped_count[lane];
    end
  end

  // CONFIG intake, lowest lane first
  always_comb begin
    intake_pick = 8'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (intake_valid_q[lane]) begin
        intake_pick = 8'd0;
        intake_pick[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        intake_valid_q[lane] <= 1'b0;
      end else if (cfg_valid_q[lane]) begin
        intake_valid_q[lane] <= 1'b1;
      end else if (intake_pick[lane]) begin
        intake_valid_q[lane] <= 1'b0;
      end
      if (cfg_valid_q[lane]) begin
        intake_fields_q[lane] <= cfg_fields_q[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= |intake_pick;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (intake_pick[lane]) begin
        {command_episode_q, command_opcode_q, command_lane_q, command_count_q, command_repair_q} <= intake_fields_q[lane];
      end
    end
  end

  assign command_down = command_valid_q & (command_opcode_q == CONFIG_LANE_DOWN);
  assign command_up = command_valid_q & (command_opcode_q == CONFIG_LANE_UP);

  // far core reset
  // the first notice is an INIT with abandon set on a lane that has taken no
  // notice since it last came up. lane down waits from it until every lane
  // has come up again or FAR_RESET_WAIT cycles have passed since the last
  // such INIT.
  assign far_first = |(far_abandon_q & ~noticed_q);
  assign far_start = far_first & (far_wait_q == 11'd0);
  assign far_notice = |far_abandon_q & (far_wait_q != 11'd0);
  assign down_hold = far_start | (far_wait_q != 11'd0);
  assign hold_start = far_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      far_wait_q <= 11'd0;
    end else if (far_start || far_notice) begin
      far_wait_q <= 11'(FAR_RESET_WAIT);
    end else if (abandoned_q == 8'd0) begin
      far_wait_q <= 11'd0;
    end else if (far_wait_q != 11'd0) begin
      far_wait_q <= far_wait_q - 11'd1;
    end
  end

  // entries of a lane that has not come up since a core reset of either die
  // are abandoned
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset || far_start || far_abandon_q[lane]) begin
        abandoned_q[lane] <= 1'b1;
      end else if (comes_up[lane]) begin
        abandoned_q[lane] <= 1'b0;
      end
    end
  end

  assign down_abandon = abandoned_q;

  // lanes that have taken a notice since they last came up
  // the die's own core reset is no notice, so a far core reset that follows
  // it is still seen at its first notice, on whichever lane that arrives
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        noticed_q[lane] <= 1'b0;
      end else if (far_first || far_abandon_q[lane]) begin
        noticed_q[lane] <= 1'b1;
      end else if (comes_up[lane]) begin
        noticed_q[lane] <= 1'b0;
      end
    end
  end

  // receive clear
  // a later notice of the same reset would remove slices of new slots that
  // the lanes already up have given
  assign receive_clear = far_first;

  // next lane above each lane that is up, modulo 8
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_is_up[lane] = state_q[lane] == STATE_UP;
      lane_is_down[lane] = state_q[lane] == STATE_DOWN;
      comes_up[lane] = (state_q[lane] == STATE_INIT) && link_up_q[lane] && (flush_count_q[lane] == 5'd0) && (core_flush_count_q == 5'd0);
      restart[lane] = far_start & (lane_is_up[lane] | lane_is_down[lane]);

      // episodes
      // a LANE_DOWN of the episode that LANE_UP has ended is a late repeat and is ignored, and one
      // of the current episode at a down lane asks for the reply again
      command_current[lane] = (command_lane_q == 3'(lane)) & (command_episode_q == episode_q[lane]);
      command_new[lane] = command_down & (command_lane_q == 3'(lane)) & ~lane_is_down[lane] & ~(command_current[lane] & opened_q[lane]);
      command_repeat[lane] = command_down & command_current[lane] & lane_is_down[lane];
      command_opens[lane] = command_up & command_current[lane] & lane_is_down[lane] & ~reply_due_q[lane] & down_done_q[lane];
      down_now[lane] = ~down_hold & (command_new[lane] | held_q[lane]);
    end
    for (int lane = 0; lane < 8; lane++) begin
      next_up[lane] = 3'(lane);
      next_up_found[lane] = 1'b0;
      for (int step = 7; step >= 1; step--) begin
        above = 3'(lane) + 3'(step);
        if (lane_is_up[above]) begin
          next_up[lane] = above;
          next_up_found[lane] = 1'b1;
        end
      end
    end
  end

  // LANE_DOWN replies, one a cycle, lowest lane first
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      reply_ready[lane] = reply_due_q[lane] & ~down_hold & (drain_count_q[lane] == 6'd0) & skid_empty_q[lane] & queue_empty_q[lane] & next_up_found[lane];
    end
    reply_pick = 8'd0;
    reply_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (reply_ready[lane]) begin
        reply_pick = 8'd0;
        reply_pick[lane] = 1'b1;
        reply_lane = 3'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_send <= 8'd0;
    end else begin
      config_send <= 8'd0;
      if (|reply_pick) begin
        config_send[next_up[reply_lane]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|reply_pick) begin
      config_fields <= {episode_q[reply_lane], CONFIG_DOWN_REPLY, reply_lane, popped_q[reply_lane], 7'd0};
    end
  end

  // core flush of every lane
  always_ff @(posedge clk) begin
    if (reset) begin
      core_flush_count_q <= 5'(FLUSH_CYCLES);
    end else if (core_flush_count_q != 5'd0) begin
      core_flush_count_q <= core_flush_count_q - 5'd1;
    end
  end

  // lane states
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        state_q[lane] <= STATE_INIT;
        displaced_q[lane] <= 1'b0;
        drain_count_q[lane] <= 6'd0;
        reply_due_q[lane] <= 1'b0;
        held_q[lane] <= 1'b0;
        episode_q[lane] <= 1'b0;
        opened_q[lane] <= 1'b0;
        closing_q[lane] <= 1'b0;
        close_count_q[lane] <= 4'd0;
        flush_count_q[lane] <= 5'd0;
        source_flush_q[lane] <= 2'd0;
        repair_pos[lane] <= REPAIR_NONE;
        lane_down[lane] <= 1'b0;
        down_start[lane] <= 1'b0;
      end else begin
        down_start[lane] <= 1'b0;

        if (drain_count_q[lane] != 6'd0) begin
          drain_count_q[lane] <= drain_count_q[lane] - 6'd1;
        end
        if (close_count_q[lane] != 4'd0) begin
          close_count_q[lane] <= close_count_q[lane] - 4'd1;
        end
        if (flush_count_q[lane] != 5'd0) begin
          flush_count_q[lane] <= flush_count_q[lane] - 5'd1;
        end
        if (source_flush_q[lane] != 2'd0) begin
          source_flush_q[lane] <= source_flush_q[lane] - 2'd1;
        end

        // up and initializing follow the link
        if (comes_up[lane]) begin
          state_q[lane] <= STATE_UP;
          displaced_q[lane] <= 1'b0;
        end
        if (state_q[lane] == STATE_UP && !link_up_q[lane]) begin
          state_q[lane] <= STATE_INIT;
        end

        // end of the LANE_UP flush
        if (state_q[lane] == STATE_INIT && flush_count_q[lane] == 5'd1) begin
          lane_down[lane] <= 1'b0;
        end

        if (reply_pick[lane]) begin
          reply_due_q[lane] <= 1'b0;
          closing_q[lane] <= 1'b1;
          close_count_q[lane] <= 4'(CLOSE_WAIT);
        end

        if (closing_q[lane] && close_count_q[lane] == 4'd0 && down_done_q[lane]) begin
          closing_q[lane] <= 1'b0;
        end

        if (command_new[lane]) begin
          episode_q[lane] <= command_episode_q;
          opened_q[lane] <= 1'b0;
          if (down_hold) begin
            held_q[lane] <= 1'b1;
          end
        end

        if (down_now[lane]) begin
          held_q[lane] <= 1'b0;
          down_start[lane] <= 1'b1;
          state_q[lane] <= STATE_DOWN;
          displaced_q[lane] <= 1'b1;
          lane_down[lane] <= 1'b1;
          drain_count_q[lane] <= 6'(REPLY_WAIT);
          reply_due_q[lane] <= 1'b1;
        end

        // the reply again, with the same count, once the first has gone
        if (command_repeat[lane] && !reply_due_q[lane]) begin
          reply_due_q[lane] <= 1'b1;
        end

        // the repair position is taken from LANE_UP alone, and REPAIR is ignored
        if (command_opens[lane]) begin
          state_q[lane] <= STATE_INIT;
          opened_q[lane] <= 1'b1;
          closing_q[lane] <= 1'b0;
          flush_count_q[lane] <= 5'(LANE_FLUSH);
          repair_pos[lane] <= command_repair_q;
        end

        // a far core reset ends every lane-down episode and restarts every lane that is up
        // the far die counts its episodes from zero again, so no LANE_DOWN is taken as late
        if (far_start) begin
          opened_q[lane] <= 1'b0;
        end
        if (restart[lane]) begin
          state_q[lane] <= STATE_INIT;
          reply_due_q[lane] <= 1'b0;
          closing_q[lane] <= 1'b0;
          flush_count_q[lane] <= 5'(LANE_FLUSH);
          if (lane_is_down[lane]) begin
            down_start[lane] <= 1'b1;
            source_flush_q[lane] <= 2'd3;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (command_new[lane]) begin
        down_count[lane] <= command_count_q;
      end
    end
  end

  // lane flushes
  // LANE_UP raises lane_reset in the cycle in which it writes repair_pos, so
  // that the position reaches the lane's per-bit synchronizers only inside
  // the flush
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        lane_reset[lane] <= 1'b1;
        lane_abandon[lane] <= 1'b1;
      end else begin
        lane_reset[lane] <= (core_flush_count_q != 5'd0) | (flush_count_q[lane] != 5'd0) | command_opens[lane];
        lane_abandon[lane] <= core_flush_count_q != 5'd0;
      end
    end
  end

  // gate enables
  // a lane gate closes once its resend and reply are done
  // the replay and staging gates follow the OR of the next lane enables, so
  // they open in the same cycle as the first lane gate
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      gate_next[lane] = gate_q[lane];
      if (closing_q[lane] && close_count_q[lane] == 4'd0 && down_done_q[lane] && lane_is_down[lane]) begin
        gate_next[lane] = 1'b0;
      end
      if (command_opens[lane]) begin
        gate_next[lane] = 1'b1;
      end
      if (restart[lane] && lane_is_down[lane]) begin
        gate_next[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_q <= 8'hff;
      replay_gate_enable <= 1'b1;
      stage_gate_enable <= 1'b1;
    end else begin
      gate_q <= gate_next;
      replay_gate_enable <= |gate_next;
      stage_gate_enable <= |gate_next;
    end
  end

  assign lane_gate_enable = gate_q;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      source_flush[lane] = source_flush_q[lane] != 2'd0;
    end
  end

  // source map
  // a source is held out of every arbiter while its lane changes, so that
  // grants and offer copies from the old lane settle first
  always_ff @(posedge clk) begin
    for (int source = 0; source < 8; source++) begin
      if (reset) begin
        map_q[source] <= 3'(source);
        hold_count_q[source] <= 4'd0;
      end else if (hold_count_q[source] != 4'd0) begin
        hold_count_q[source] <= hold_count_q[source] - 4'd1;
        if (hold_count_q[source] == 4'(MAP_SWITCH)) begin
          if (!displaced_q[source]) begin
            map_q[source] <= 3'(source);
          end else if (next_up_found[source]) begin
            map_q[source] <= next_up[source];
          end
        end
      end else if (!displaced_q[source] && map_q[source] != 3'(source)) begin
        hold_count_q[source] <= 4'(MAP_HOLD);
      end else if (displaced_q[source] && next_up_found[source] && map_q[source] != next_up[source]) begin
        hold_count_q[source] <= 4'(MAP_HOLD);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 8; source++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (reset) begin
          source_mask[source][lane] <= 1'b0;
        end else begin
          source_mask[source][lane] <= (map_q[source] == 3'(lane)) & (hold_count_q[source] == 4'd0) & lane_is_up[lane];
        end
      end
    end
  end

endmodule
