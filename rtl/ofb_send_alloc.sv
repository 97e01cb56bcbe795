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
  input  logic [7:0]       offer_resend,
  input  logic [7:0][80:0] offer_word,
  output logic [7:0]       local_grant,
  output logic [7:0]       take,

  input  logic [7:0][7:0]  source_mask,
  input  logic [7:0]       config_send,
  input  logic [21:0]      config_fields
);

  // lane column state, indexed by lane then source
  logic [7:0][7:0]  mask_q;
  logic [7:0][7:0]  mirror_valid_q;
  logic [7:0][7:0]  mirror_resend_q;
  logic [7:0][7:0]  inflight_first_q;
  logic [7:0][7:0]  inflight_second_q;
  logic [7:0]       config_pending_q;
  logic [7:0][21:0] config_fields_q;
  logic [7:0][2:0]  last_source_q;
  logic [7:0]       grant_config_q;
  logic [7:0]       grant_marker_q;
  logic [7:0]       grant_resend_q;
  logic [7:0][7:0]  grant_source_q;
  logic [7:0]       detour_lane_q;
  logic [7:0]       detour_select_q;

  logic [7:0][7:0]  candidate;
  logic [7:0][7:0]  pick;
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
  logic [7:0]       remote_want;
  logic [7:0][7:0]  eligible;
  logic [7:0]       detour_pick;
  logic [80:0]      detour_word;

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

  // controller and source state, registered at the lane column
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int source = 0; source < 8; source++) begin
        if (reset) begin
          mask_q[lane][source] <= 1'b0;
          mirror_valid_q[lane][source] <= 1'b0;
          mirror_resend_q[lane][source] <= 1'b0;
        end else begin
          mask_q[lane][source] <= source_mask[source][lane];
          mirror_valid_q[lane][source] <= offer_valid[source];
          mirror_resend_q[lane][source] <= offer_resend[source];
        end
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

      for (int source = 0; source < 8; source++) begin
        if (source == lane) begin
          candidate[lane][source] = mask_q[lane][source] & (port_ready[source] | (offer_valid[source] & ~grant_source_q[lane][source]));
        end else begin
          candidate[lane][source] = mask_q[lane][source] & mirror_valid_q[lane][source] & ~inflight_first_q[lane][source] & ~inflight_second_q[lane][source];
        end
      end

      // a moved source crosses on the detour word, which only the detour lane may grant
      remote_want[lane] = 1'b0;
      for (int source = 0; source < 8; source++) begin
        if (source != lane) begin
          remote_want[lane] = remote_want[lane] | candidate[lane][source];
        end
        eligible[lane][source] = candidate[lane][source] & ((source == lane) | detour_lane_q[lane]);
      end

      decide_config[lane] = config_pending_q[lane] & control_ok[lane];
      decide_marker[lane] = ~decide_config[lane] & marker_pending[lane] & control_ok[lane];
      decide_resend[lane] = ~decide_config[lane] & ~marker_pending[lane] & data_ok[lane] & resend_want[lane] & credit_ok[lane];
      new_ok[lane] = ~decide_config[lane] & ~marker_pending[lane] & data_ok[lane] & ~resend_want[lane] & credit_ok[lane] & space_ok[lane];

      // a down lane's resend goes before new flits
      if (!new_ok[lane]) begin
        pick[lane] = 8'd0;
      end else if (|(eligible[lane] & mirror_resend_q[lane])) begin
        pick[lane] = round_robin(eligible[lane] & mirror_resend_q[lane], last_source_q[lane]);
      end else begin
        pick[lane] = round_robin(eligible[lane], last_source_q[lane]);
      end
    end

    for (int source = 0; source < 8; source++) begin
      detour_pick[source] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane != source) begin
          detour_pick[source] = detour_pick[source] | pick[lane][source];
        end
      end
    end
  end

  // detour owner, round robin over the lanes with a moved source ready
  // the owner stays while no lane asks, so a lone moved source loses no cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      detour_lane_q <= 8'd0;
    end else if (|remote_want) begin
      detour_lane_q <= round_robin(remote_want, encode(detour_lane_q));
    end
  end

  // one moved-source grant a cycle over the block, so its select is one-hot
  always_ff @(posedge clk) begin
    if (reset) begin
      detour_select_q <= 8'd0;
    end else begin
      detour_select_q <= detour_pick;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        grant_config_q[lane] <= 1'b0;
        grant_marker_q[lane] <= 1'b0;
        grant_resend_q[lane] <= 1'b0;
        grant_source_q[lane] <= 8'd0;
        last_source_q[lane] <= 3'(lane);
        inflight_first_q[lane] <= 8'd0;
        inflight_second_q[lane] <= 8'd0;
      end else begin
        grant_config_q[lane] <= decide_config[lane];
        grant_marker_q[lane] <= decide_marker[lane];
        grant_resend_q[lane] <= decide_resend[lane];
        grant_source_q[lane] <= pick[lane];
        if (|pick[lane]) begin
          last_source_q[lane] <= encode(pick[lane]);
        end
        inflight_first_q[lane] <= pick[lane];
        inflight_second_q[lane] <= inflight_first_q[lane];
      end
    end
  end

  assign grant_resend = decide_resend;
  assign grant_marker = decide_marker;

  always_comb begin
    for (int source = 0; source < 8; source++) begin
      local_grant[source] = pick[source][source];
      take[source] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        take[source] = take[source] | grant_source_q[lane][source];
      end
    end
  end

  // transmit crossbar, own source or the detour word
  // a remote source was granted on a registered copy of its offer, which
  // only a grant can clear, so its offer is still valid when it crosses
  always_comb begin
    detour_word = 81'd0;
    for (int source = 0; source < 8; source++) begin
      detour_word = detour_word | ({81{detour_select_q[source]}} & offer_word[source]);
    end

    for (int lane = 0; lane < 8; lane++) begin
      cross_word[lane] = grant_source_q[lane][lane] ? offer_word[lane] : detour_word;

      cross_new[lane] = 1'b0;
      for (int source = 0; source < 8; source++) begin
        if (source == lane) begin
          cross_new[lane] = cross_new[lane] | (grant_source_q[lane][source] & offer_valid[source]);
        end else begin
          cross_new[lane] = cross_new[lane] | grant_source_q[lane][source];
        end
      end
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
