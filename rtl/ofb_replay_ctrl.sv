module ofb_replay_ctrl (
  input  logic        clk,
  input  logic        reset,

  input  logic [7:0]  ack_count,
  input  logic        nack_valid,
  input  logic [7:0]  nack_count,
  input  logic        link_up,
  input  logic        init_done,
  input  logic [7:0]  init_count,
  input  logic        init_abandon,

  input  logic        lane_down,
  input  logic        down_start,
  input  logic [7:0]  down_count,
  input  logic        down_abandon,

  input  logic        grant_resend,
  input  logic        grant_marker,
  input  logic        cross_new,
  input  logic        cross_resend,
  input  logic [80:0] cross_word,

  output logic [7:0]  send_count,
  output logic [7:0]  write_count,
  output logic        send_enable,
  output logic        control_enable,
  output logic        rewind,
  output logic        marker_pending,
  output logic [7:0]  marker_count,
  output logic [71:0] resend_flit,
  output logic        resend_good,

  input  logic        port_resend_valid,
  output logic        port_resend_load,
  output logic [80:0] port_resend_word,
  output logic        port_resend_active,

  output logic        down_done
);

  localparam int DOWN_SETTLE = 7;

  logic [7:0]  send_q;
  logic [7:0]  write_q;
  logic [7:0]  send_next;
  logic [7:0]  write_next;
  logic        link_ready_q;
  logic        fault_q;
  logic        marker_q;
  logic [7:0]  marker_count_q;
  logic        lane_down_q;
  logic        down_start_q;
  logic [7:0]  down_count_q;
  logic        down_abandon_q;
  logic        down_mode_q;
  logic [2:0]  down_settle_q;
  logic        down_reading_q;
  logic        nack_accept;
  logic        init_take;
  logic        down_read;
  logic        down_finished;
  logic        read_enable;
  logic [4:0]  read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [91:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  read_parity;
  logic        read_bad;

  // controller requests, registered at this end of the crossing
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_down_q <= 1'b0;
      down_start_q <= 1'b0;
      down_abandon_q <= 1'b0;
    end else begin
      lane_down_q <= lane_down;
      down_start_q <= down_start;
      down_abandon_q <= down_abandon;
    end
  end

  always_ff @(posedge clk) begin
    down_count_q <= down_count;
  end

  // counts after the flit now crossing
  assign send_next = send_q + {7'd0, cross_new | cross_resend};
  assign write_next = write_q + {7'd0, cross_new};

  // a lane marked down ignores the end of its initialization, so that the
  // resend from the LANE_DOWN count runs to its end
  assign init_take = init_done & ~lane_down_q;

  // a NACK counts only between K and S
  assign nack_accept = nack_valid & link_ready_q & ~down_mode_q & ((nack_count - ack_count) <= (send_q - ack_count));

  assign send_count = send_q;
  assign write_count = write_q;
  assign rewind = nack_accept | init_take | down_start_q;
  assign control_enable = link_ready_q & link_up;
  assign send_enable = control_enable & ~lane_down_q & ~down_mode_q & ~fault_q;
  assign marker_pending = marker_q;
  assign marker_count = marker_count_q;

  // link state
  always_ff @(posedge clk) begin
    if (reset) begin
      link_ready_q <= 1'b0;
    end else if (init_take) begin
      link_ready_q <= 1'b1;
    end else if (~link_up) begin
      link_ready_q <= 1'b0;
    end
  end

  // S and W
  always_ff @(posedge clk) begin
    if (reset) begin
      send_q <= 8'd0;
      write_q <= 8'd0;
    end else if (init_take) begin
      send_q <= init_count;
      if (init_abandon) begin
        write_q <= init_count;
      end else begin
        write_q <= write_next;
      end
    end else if (down_start_q) begin
      // a lane that has not come up since a core reset of either die holds
      // only abandoned entries, so W moves to the count and nothing is resent
      send_q <= down_count_q;
      if (down_abandon_q) begin
        write_q <= down_count_q;
      end else begin
        write_q <= write_next;
      end
    end else if (down_finished) begin
      // moved entries are released at the LANE_DOWN count, so that a later
      // initialization resends none of them again
      send_q <= down_count_q;
      write_q <= down_count_q;
    end else if (down_mode_q) begin
      send_q <= send_q + {7'd0, down_read};
      write_q <= write_next;
    end else if (nack_accept) begin
      send_q <= nack_count;
      write_q <= write_next;
    end else begin
      send_q <= send_next;
      write_q <= write_next;
    end
  end

  // marker after a rewind
  always_ff @(posedge clk) begin
    if (reset) begin
      marker_q <= 1'b0;
    end else if (init_take | down_start_q | ~link_ready_q) begin
      marker_q <= 1'b0;
    end else if (nack_accept) begin
      marker_q <= 1'b1;
    end else if (grant_marker) begin
      marker_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (nack_accept) begin
      marker_count_q <= nack_count;
    end
  end

  // resend of a down lane through its source port
  // reading starts a few cycles after the request, because flits granted
  // before the lane went down can still be written at W
  assign down_read = down_mode_q & (down_settle_q == 3'd0) & ~down_reading_q & ~port_resend_valid & (send_q != write_q) & ~fault_q;
  assign down_finished = down_mode_q & (down_settle_q == 3'd0) & ~down_reading_q & ~port_resend_valid & (send_q == write_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      down_mode_q <= 1'b0;
      down_settle_q <= 3'd0;
      down_reading_q <= 1'b0;
    end else if (init_take) begin
      down_mode_q <= 1'b0;
      down_settle_q <= 3'd0;
      down_reading_q <= 1'b0;
    end else if (down_start_q) begin
      down_mode_q <= 1'b1;
      down_settle_q <= 3'(DOWN_SETTLE);
      down_reading_q <= 1'b0;
    end else begin
      if (down_settle_q != 3'd0) begin
        down_settle_q <= down_settle_q - 3'd1;
      end
      down_reading_q <= down_read;
    end
  end

  assign down_done = down_finished;
  assign port_resend_active = down_mode_q & ~down_finished;
  assign port_resend_load = down_reading_q & ~read_bad;
  assign port_resend_word = read_data[80:0];

  // replay memory
  // the parity bits arrive with the flit from its source port
  function automatic logic [8:0] byte_parity(input logic [71:0] flit);
    for (int i = 0; i < 9; i++) begin
      byte_parity[i] = ^flit[8*i +: 8];
    end
  endfunction

  assign read_parity = byte_parity(read_data[71:0]);
  assign read_bad = read_parity != read_data[80:72];
  assign resend_flit = read_data[71:0];
  assign resend_good = ~read_bad;

  assign read_enable = grant_resend | down_read;
  assign read_addr = down_mode_q ? send_q[4:0] : send_next[4:0];

  ofb_replay_ram u_ram (
    .clk         (clk),
    .write_enable(cross_new),
    .write_addr  (write_q[4:0]),
    .write_data  ({11'd0, cross_word}),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  // a corrupt replay word stops the lane rather than reach the far die
  always_ff @(posedge clk) begin
    if (reset) begin
      fault_q <= 1'b0;
    end else if ((cross_resend | down_reading_q) & read_bad) begin
      fault_q <= 1'b1;
    end
  end

endmodule
