`timescale 1ps / 1ps

module ofb_lane_loopback_tb;
  import ofb_pkg::*;

  localparam int HIGH_PS = 470;
  localparam int LOW_PS = 471;
  localparam int LANE_INDEX = 2;
  localparam int TARGET_FLITS = 2600;
  localparam int WATCHDOG_CYCLES = 9000;
  localparam int RATE_START = 100;
  localparam int RATE_LENGTH = 300;
  localparam int FIRST_ERROR_AT = 500;
  localparam int SECOND_ERROR_AT = 800;
  localparam int RESET_AT = 1000;
  localparam int REPLAY_ENTRIES = 32;

  // directed cases of the protocol rules, cycles after the link first comes up
  localparam int TWO_ERRORS_AT = 1300;
  localparam int INIT_IN_ERROR_AT = 1500;
  localparam int INIT_REPEAT_AT = 1700;
  localparam int MARKER_IN_INIT_AT = 1900;
  localparam int CASE_LENGTH = 150;

  typedef struct {
    logic [3:0] kind;
    logic       ack;
    logic       up;
    logic       own_start;
    logic [7:0] start;
  } insert_t;

  // side 0 is lane A and side 1 is lane B, each sending to the other
  logic [1:0] core_clk;
  logic [1:0] tx_clk;
  logic [1:0] rx_clk;

  logic [1:0]  lane_reset;
  logic [1:0]  lane_abandon;
  logic [1:0]  rst_tx_n;
  logic [1:0]  rst_rx_n;
  logic [1:0]  send_kind [2];
  logic [71:0] send_word [2];
  logic [1:0]  recv_take;

  logic [87:0] tx_data [2];
  logic [1:0]  tx_valid;
  logic [1:0]  tx_spare;
  logic [87:0] rx_data [2];
  logic [1:0]  rx_valid;
  logic [1:0]  rx_spare;

  logic [1:0]  send_hold;
  logic [1:0]  recv_valid;
  logic [71:0] recv_flit [2];
  logic [7:0]  ack_count [2];
  logic [1:0]  nack_valid;
  logic [7:0]  nack_count [2];
  logic [1:0]  link_up;
  logic [1:0]  init_done;
  logic [7:0]  init_count [2];
  logic [1:0]  init_abandon;
  logic [4:0]  far_depth [2];
  logic [1:0]  far_abandon;
  logic [1:0]  cfg_valid;
  logic [39:0] cfg_word [2];
  logic [7:0]  popped_count [2];
  logic [1:0]  skid_empty;
  logic [2:0]  scan_out [2];

  int          flip_wire [2];
  int          failures;
  logic        directed;
  string       only_case;
  logic        bench_start;
  int          repair_position;
  string       reset_kind;
  logic [6:0]  repair_pos;
  logic [89:0] broken_wire;

  // x^16 + x^12 + x^5 + 1 over {valid, credit, body}, most significant bit first
  function automatic logic [15:0] word_crc(input logic [73:0] message);
    logic [15:0] remainder;
    remainder = '0;
    for (int bit_index = 73; bit_index >= 0; bit_index--) begin
      remainder = {remainder[14:0], 1'b0} ^ ({16{remainder[15] ^ message[bit_index]}} & 16'h1021);
    end
    return remainder;
  endfunction

  function automatic logic [89:0] control_word(input logic [71:0] body);
    return {1'b0, 1'b0, word_crc({2'b00, body}), body};
  endfunction

  function automatic logic [71:0] flit_content(input bit side, input int unsigned index);
    logic [31:0] count;
    count = 32'(index);
    return {count[7:0], count ^ 32'h5a3c_96e1, 31'(count * 3), side};
  endfunction

  // a repaired run breaks the named wire in both directions, and a reset run
  // resets lane B alone in mid-traffic (rx, tx or flush)
  initial begin
    if (!$value$plusargs("reset=%s", reset_kind)) begin
      reset_kind = "none";
    end
    if (!$value$plusargs("repair=%d", repair_position)) begin
      repair_position = int'(REPAIR_NONE);
    end
    repair_pos = 7'(repair_position);
    directed = repair_position >= 89;
    if (!$value$plusargs("case=%s", only_case)) begin
      only_case = "all";
    end
    broken_wire = '0;
    if (repair_position < 89) begin
      broken_wire[repair_position] = 1'b1;
    end
  end

  // six free-running 941 ps clocks (core, tx and rx of A and B) with phases in
  // ps, in the forward order or in the reverse one
  localparam int FORWARD_PHASE [6] = '{1, 481, 151, 641, 791, 321};
  localparam int REVERSE_PHASE [6] = '{791, 321, 641, 151, 1, 481};

  logic [5:0] forward_clk;
  logic [5:0] reverse_clk;
  logic       reverse;

  initial begin
    reverse = $test$plusargs("reverse");
  end

  for (genvar index = 0; index < 6; index++) begin : g_clock
    initial begin
      forward_clk[index] = 1'b0;
      #(FORWARD_PHASE[index]);
      forever begin
        forward_clk[index] = 1'b1;
        #(HIGH_PS);
        forward_clk[index] = 1'b0;
        #(LOW_PS);
      end
    end

    initial begin
      reverse_clk[index] = 1'b0;
      #(REVERSE_PHASE[index]);
      forever begin
        reverse_clk[index] = 1'b1;
        #(HIGH_PS);
        reverse_clk[index] = 1'b0;
        #(LOW_PS);
      end
    end
  end

  assign {rx_clk, tx_clk, core_clk} = reverse ? reverse_clk : forward_clk;

  // two-cycle wire delay each way on the sending clock. data flits can be
  // corrupted on request, the next INIT word too, and control words can be
  // inserted, each insertion adding one cycle to the delay from then on
  for (genvar side = 0; side < 2; side++) begin : g_wires
    logic [89:0] line [$];
    logic [89:0] sent;
    logic [89:0] arrived_q;
    insert_t     inserts [$];
    int          flips_left;
    int          flip_gap;
    int          gap_left;
    int          flips_done;
    logic        corrupt_init;
    int          init_ups;
    logic [7:0]  returned;
    logic [7:0]  next_sequence;

    // only data flits are hit, and a repaired lane carries valid on the spare wire
    assign sent = {tx_spare[side], tx_valid[side], tx_data[side]};

    initial begin
      line = '{90'd0};
      flips_left = 0;
      flip_gap = 0;
      gap_left = 0;
      flips_done = 0;
      corrupt_init = 1'b0;
      init_ups = 0;
      returned = '0;
      next_sequence = '0;
    end

    always @(posedge tx_clk[side]) begin
      logic [89:0] word;
      logic [71:0] body;
      insert_t     request;

      // inserted words go ahead of the word sent now, with the credit count
      // and sequence number that the far end holds at that point
      while (inserts.size() > 0) begin
        request = inserts.pop_front();
        body = '0;
        body[71:68] = request.kind;
        body[67:60] = returned;
        body[59:52] = request.own_start ? request.start : next_sequence;
        if (request.kind == WORD_INIT) begin
          body[51:47] = 5'(SKID_DEPTH);
          body[46] = request.ack;
          body[45] = request.up;
          body[43:41] = 3'(LANE_INDEX);
        end
        word = control_word(body);
        if (request.kind == WORD_IDLE) begin
          word[87:72] = ~word[87:72];
        end
        line.push_back(word);
      end

      word = sent;
      if (gap_left > 0) begin
        gap_left--;
      end
      if (flips_left > 0 && gap_left == 0 && sent[(repair_position < 89) ? 89 : 88]) begin
        word[flip_wire[side]] = ~word[flip_wire[side]];
        flips_left--;
        flips_done++;
        gap_left = flip_gap;
      end
      if (corrupt_init && !sent[88] && sent[71:68] == WORD_INIT) begin
        word[0] = ~word[0];
        corrupt_init = 1'b0;
      end
      line.push_back(word | broken_wire);
      arrived_q <= line.pop_front();

      // what the far receiver counts on an unrepaired lane without errors
      if (!sent[88] && sent[71:68] != WORD_IDLE && sent[71:68] <= WORD_CONFIG) begin
        returned = sent[67:60];
      end else if (sent[89]) begin
        returned = returned + 1'b1;
      end
      if (sent[88]) begin
        next_sequence = next_sequence + 1'b1;
      end else if (sent[71:68] == WORD_MARKER || (sent[71:68] == WORD_INIT && sent[45])) begin
        next_sequence = sent[59:52];
      end
      if (!sent[88] && sent[71:68] == WORD_INIT && sent[45]) begin
        init_ups++;
      end
    end

    assign {rx_spare[1-side], rx_valid[1-side], rx_data[1-side]} = arrived_q;
  end

  ofb_lane u_lane_a (
    .clk_core    (core_clk[0]),
    .clk_tx      (tx_clk[0]),
    .clk_rx      (rx_clk[0]),
    .clk_scan    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (3'd0),
    .scan_out    (scan_out[0]),
    .lane_id     (3'(LANE_INDEX)),
    .rst_tx_n    (rst_tx_n[0]),
    .rst_rx_n    (rst_rx_n[0]),
    .tx_data     (tx_data[0]),
    .tx_valid    (tx_valid[0]),
    .tx_spare    (tx_spare[0]),
    .rx_data     (rx_data[0]),
    .rx_valid    (rx_valid[0]),
    .rx_spare    (rx_spare[0]),
    .lane_reset  (lane_reset[0]),
    .lane_abandon(lane_abandon[0]),
    .lane_down   (1'b0),
    .repair_pos  (repair_pos),
    .send_kind   (send_kind[0]),
    .send_word   (send_word[0]),
    .recv_take   (recv_take[0]),
    .send_hold   (send_hold[0]),
    .recv_valid  (recv_valid[0]),
    .recv_flit   (recv_flit[0]),
    .ack_count   (ack_count[0]),
    .nack_valid  (nack_valid[0]),
    .nack_count  (nack_count[0]),
    .link_up     (link_up[0]),
    .init_done   (init_done[0]),
    .init_count  (init_count[0]),
    .init_abandon(init_abandon[0]),
    .far_depth   (far_depth[0]),
    .far_abandon (far_abandon[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_word    (cfg_word[0]),
    .popped_count(popped_count[0]),
    .skid_empty  (skid_empty[0])
  );

  ofb_lane u_lane_b (
    .clk_core    (core_clk[1]),
    .clk_tx      (tx_clk[1]),
    .clk_rx      (rx_clk[1]),
    .clk_scan    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (3'd0),
    .scan_out    (scan_out[1]),
    .lane_id     (3'(LANE_INDEX)),
    .rst_tx_n    (rst_tx_n[1]),
    .rst_rx_n    (rst_rx_n[1]),
    .tx_data     (tx_data[1]),
    .tx_valid    (tx_valid[1]),
    .tx_spare    (tx_spare[1]),
    .rx_data     (rx_data[1]),
    .rx_valid    (rx_valid[1]),
    .rx_spare    (rx_spare[1]),
    .lane_reset  (lane_reset[1]),
    .lane_abandon(lane_abandon[1]),
    .lane_down   (1'b0),
    .repair_pos  (repair_pos),
    .send_kind   (send_kind[1]),
    .send_word   (send_word[1]),
    .recv_take   (recv_take[1]),
    .send_hold   (send_hold[1]),
    .recv_valid  (recv_valid[1]),
    .recv_flit   (recv_flit[1]),
    .ack_count   (ack_count[1]),
    .nack_valid  (nack_valid[1]),
    .nack_count  (nack_count[1]),
    .link_up     (link_up[1]),
    .init_done   (init_done[1]),
    .init_count  (init_count[1]),
    .init_abandon(init_abandon[1]),
    .far_depth   (far_depth[1]),
    .far_abandon (far_abandon[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_word    (cfg_word[1]),
    .popped_count(popped_count[1]),
    .skid_empty  (skid_empty[1])
  );

  // the top of each die: replay, rewind, credits and the receive queue
  for (genvar side = 0; side < 2; side++) begin : g_top
    int unsigned cycle;
    int unsigned up_cycle;
    int unsigned made;
    int unsigned received;
    int unsigned window_received;
    int unsigned window_sent;
    int unsigned nacks;
    int unsigned rewinds;
    int unsigned markers;
    int unsigned inits;
    int unsigned far_abandons;
    logic        first_abandon;
    int unsigned trip_min;
    int unsigned trip_max;
    int unsigned trip_count;
    int unsigned first_received_at;
    int unsigned last_received_at;
    int unsigned sent_at [256];
    logic        timed [256];
    logic        up_seen;
    logic        marker_due;
    logic [7:0]  written;
    logic [7:0]  next_send;
    logic [7:0]  acked;
    logic [4:0]  depth;
    logic [71:0] replay [REPLAY_ENTRIES];
    logic [1:0]  kind_q;
    logic [71:0] word_q;
    logic        take_q;

    assign send_kind[side] = kind_q;
    assign send_word[side] = word_q;
    assign recv_take[side] = take_q;

    initial begin
      kind_q = SEND_NONE;
      word_q = '0;
      take_q = 1'b0;
      cycle = 0;
      up_cycle = 0;
      made = 0;
      received = 0;
      window_received = 0;
      window_sent = 0;
      nacks = 0;
      rewinds = 0;
      markers = 0;
      inits = 0;
      far_abandons = 0;
      first_abandon = 1'b0;
      trip_min = 32'hffff_ffff;
      trip_max = 0;
      trip_count = 0;
      first_received_at = 0;
      last_received_at = 0;
      up_seen = 1'b0;
      marker_due = 1'b0;
      written = '0;
      next_send = '0;
      acked = '0;
      depth = '0;
      for (int index = 0; index < 256; index++) begin
        timed[index] = 1'b0;
      end
    end

    always begin
      logic        in_window;
      logic [7:0]  credit_used;
      logic [71:0] expected;

      @(posedge core_clk[side]);
      cycle = cycle + 1;
      in_window = up_seen && (cycle >= up_cycle + RATE_START)
               && (cycle < up_cycle + RATE_START + RATE_LENGTH);
      kind_q <= SEND_NONE;
      take_q <= recv_valid[side];

      // every received flit is taken at once and checked in order
      if (recv_valid[side]) begin
        expected = flit_content(1'(1 - side), received);
        if (recv_flit[side] !== expected) begin
          $error("side %0d: flit %0d is %h, expected %h", side, received, recv_flit[side], expected);
          failures++;
        end
        if (received == 0) begin
          first_received_at = cycle;
        end
        last_received_at = cycle;
        received = received + 1;
        if (in_window) begin
          window_received = window_received + 1;
        end
      end

      if (far_abandon[side]) begin
        far_abandons = far_abandons + 1;
      end

      // initialization sets S, and W too after an abandon
      if (init_done[side]) begin
        if (inits == 0) begin
          first_abandon = init_abandon[side];
        end
        inits = inits + 1;
        if (!up_seen) begin
          up_cycle = cycle;
        end
        up_seen = 1'b1;
        depth = far_depth[side];
        next_send = init_count[side];
        if (init_abandon[side]) begin
          written = init_count[side];
        end
        acked = ack_count[side];
        marker_due = 1'b0;
      end

      // acknowledges free replay entries; first sends give the round trip
      if (up_seen && link_up[side] && (8'(ack_count[side] - acked) > 8'(next_send - acked))) begin
        $error("side %0d: ack_count %0d is past S %0d", side, ack_count[side], next_send);
        failures++;
        next_send = ack_count[side];
      end
      while (up_seen && link_up[side] && (acked != ack_count[side])) begin
        if (timed[acked]) begin
          if (cycle - sent_at[acked] < trip_min) begin
            trip_min = cycle - sent_at[acked];
          end
          if (cycle - sent_at[acked] > trip_max) begin
            trip_max = cycle - sent_at[acked];
          end
          trip_count = trip_count + 1;
          timed[acked] = 1'b0;
        end
        acked = acked + 1'b1;
      end

      // a NACK in range rewinds S and asks for a marker; one received while
      // the lane initializes is ignored
      if (nack_valid[side] && link_up[side]) begin
        nacks = nacks + 1;
        if (8'(nack_count[side] - acked) <= 8'(next_send - acked)) begin
          next_send = nack_count[side];
          marker_due = 1'b1;
          rewinds = rewinds + 1;
        end
      end

      credit_used = next_send - acked;
      if (link_up[side] && up_seen && !send_hold[side]) begin
        if (marker_due) begin
          kind_q <= SEND_MARKER;
          word_q <= {64'd0, next_send};
          marker_due = 1'b0;
          markers = markers + 1;
        end else if ((next_send != written) && (credit_used < 8'(depth))) begin
          kind_q <= SEND_FLIT;
          word_q <= replay[next_send[4:0]];
          timed[next_send] = 1'b0;
          next_send = next_send + 1'b1;
        end else if ((made < TARGET_FLITS) && (credit_used < 8'(depth))
                     && (8'(written - acked) < 8'(REPLAY_ENTRIES))) begin
          kind_q <= SEND_FLIT;
          word_q <= flit_content(1'(side), made);
          replay[written[4:0]] = flit_content(1'(side), made);
          sent_at[written] = cycle;
          timed[written] = in_window;
          made = made + 1;
          written = written + 1'b1;
          next_send = next_send + 1'b1;
          if (in_window) begin
            window_sent = window_sent + 1;
          end
        end
      end

      // one data wire flipped from A to B, then the valid wire from B to A
      if (up_seen && (cycle == up_cycle + ((side == 0) ? FIRST_ERROR_AT : SECOND_ERROR_AT))) begin
        if (side == 0) begin
          g_wires[0].flips_left = 1;
        end else begin
          g_wires[1].flips_left = 1;
        end
      end

      // nothing here sends a CONFIG word
      if (cfg_valid[side]) begin
        $error("side %0d: CONFIG word %h arrived", side, cfg_word[side]);
        failures++;
      end
    end
  end

  // no control output is unknown once the resets are over
  for (genvar side = 0; side < 2; side++) begin : g_known
    always begin
      @(posedge core_clk[side]);
      if (!lane_reset[side] && $isunknown({send_hold[side], recv_valid[side], ack_count[side],
                                           nack_valid[side], nack_count[side], link_up[side],
                                           init_done[side], init_count[side], init_abandon[side],
                                           far_depth[side], far_abandon[side], cfg_valid[side],
                                           popped_count[side], skid_empty[side], scan_out[side]})) begin
        $error("side %0d: control output unknown after reset", side);
        failures++;
      end
    end

    always begin
      @(posedge tx_clk[side]);
      if (rst_tx_n[side] && $isunknown({tx_spare[side], tx_valid[side], tx_data[side]})) begin
        $error("side %0d: transmit wires unknown after reset", side);
        failures++;
      end
    end
  end

  // resets, then wait for both streams to finish
  initial begin
    failures = 0;
    bench_start = 1'b1;
    lane_reset = 2'b11;
    lane_abandon = 2'b11;
    rst_tx_n = 2'b00;
    rst_rx_n = 2'b00;
    // the flipped wires are a data wire and the valid wire, moved off a repaired wire
    flip_wire = '{(repair_position == 10) ? 11 : 10, (repair_position == 88) ? 89 : 88};

    repeat (10) @(posedge core_clk[0]);
    rst_tx_n = 2'b11;
    rst_rx_n = 2'b11;
    repeat (10) @(posedge core_clk[0]);
    lane_reset = 2'b00;
    lane_abandon = 2'b00;
    bench_start = 1'b0;

    fork
      begin
        wait (g_top[1].up_seen);
        wait (g_top[1].cycle == g_top[1].up_cycle + RESET_AT);
        if (reset_kind == "rx") begin
          rst_rx_n[1] = 1'b0;
          repeat (8) @(posedge rx_clk[1]);
          rst_rx_n[1] = 1'b1;
        end else if (reset_kind == "tx") begin
          rst_tx_n[1] = 1'b0;
          repeat (8) @(posedge tx_clk[1]);
          rst_tx_n[1] = 1'b1;
        end else if (reset_kind == "flush") begin
          @(posedge core_clk[1]);
          lane_reset[1] = 1'b1;
          repeat (16) @(posedge core_clk[1]);
          lane_reset[1] = 1'b0;
        end
      end
    join_none

    fork
      if (directed && only_case != "none") begin
        directed_cases();
      end
    join_none

    fork
      begin
        wait ((g_top[0].received == TARGET_FLITS) && (g_top[1].received == TARGET_FLITS)
              && (ack_count[0] == g_top[0].written) && (ack_count[1] == g_top[1].written));
        repeat (20) @(posedge core_clk[0]);
      end
      begin
        repeat (WATCHDOG_CYCLES) @(posedge core_clk[0]);
        $error("watchdog: A received %0d, B received %0d of %0d", g_top[0].received,
               g_top[1].received, TARGET_FLITS);
        failures++;
      end
    join_any
    disable fork;

    report();
    $finish;
  end

  task automatic wait_up_cycle(input int unsigned offset);
    wait (g_top[1].up_seen);
    wait (g_top[1].cycle >= g_top[1].up_cycle + offset);
  endtask

  function automatic bit case_runs(input string name);
    return directed && (only_case == "all" || only_case == name);
  endfunction

  task automatic case_start(input string name);
    $display("case %s at cycle %0d of B", name, g_top[1].cycle);
  endtask

  task automatic case_fail(input string name, input string text);
    $error("%s: %s", name, text);
    failures++;
  endtask

  // each case follows a scenario of the protocol models, section "Rules found
  // by the models", with A as die A
  task automatic directed_cases();
    int unsigned nacks_before;
    int unsigned rewinds_before;
    int unsigned init_ups_before;
    int unsigned accepted_in_init;
    int unsigned accepted_in_error;
    logic        seen_bad;
    insert_t     request;

    // L2: flits from A corrupted twice within one error, one NACK wanted
    wait_up_cycle(TWO_ERRORS_AT);
    if (case_runs("L2")) begin
    case_start("L2");
    nacks_before = g_top[0].nacks;
    g_wires[0].flip_gap = 8;
    g_wires[0].flips_left = 2;
    wait_up_cycle(TWO_ERRORS_AT + CASE_LENGTH);
    if (g_wires[0].flips_left != 0) begin
      case_fail("L2", "the two flips were not applied");
    end
    if (g_top[0].nacks - nacks_before != 1) begin
      case_fail("L2", $sformatf("%0d NACKs for one error", g_top[0].nacks - nacks_before));
    end
    end

    // L4: a bad word, then an INIT with up set at A's own count, before the
    // flit that the NACK will ask for again; only a marker may clear the flag
    wait_up_cycle(INIT_IN_ERROR_AT);
    if (case_runs("L4")) begin
    case_start("L4");
    nacks_before = g_top[1].nacks;
    rewinds_before = g_top[1].rewinds;
    request = '{kind: WORD_IDLE, ack: 1'b0, up: 1'b0, own_start: 1'b0, start: 8'd0};
    g_wires[1].inserts.push_back(request);
    request = '{kind: WORD_INIT, ack: 1'b1, up: 1'b1, own_start: 1'b0, start: 8'd0};
    g_wires[1].inserts.push_back(request);
    seen_bad = 1'b0;
    accepted_in_error = 0;
    while (g_top[1].rewinds == rewinds_before && g_top[1].cycle < g_top[1].up_cycle + INIT_IN_ERROR_AT + CASE_LENGTH) begin
      @(posedge rx_clk[0]);
      if (!u_lane_a.u_rx_capture.good) begin
        seen_bad = 1'b1;
      end else if (seen_bad && u_lane_a.skid_write) begin
        accepted_in_error++;
      end
    end
    if (!seen_bad || accepted_in_error != 0) begin
      case_fail("L4", $sformatf("A accepted %0d flits between the bad word and the NACK's marker", accepted_in_error));
    end
    wait_up_cycle(INIT_IN_ERROR_AT + CASE_LENGTH);
    if (g_top[1].nacks - nacks_before != 1 || g_top[1].rewinds - rewinds_before != 1) begin
      case_fail("L4", $sformatf("%0d NACKs and %0d rewinds at B for one bad word",
                                g_top[1].nacks - nacks_before, g_top[1].rewinds - rewinds_before));
    end
    end

    // L1: an INIT with ack set and up clear reaches A while it sends, so A
    // writes INIT with up set again, after flits that B has accepted
    wait_up_cycle(INIT_REPEAT_AT);
    if (case_runs("L1")) begin
    case_start("L1");
    init_ups_before = g_wires[0].init_ups;
    nacks_before = g_top[0].nacks;
    request = '{kind: WORD_INIT, ack: 1'b1, up: 1'b0, own_start: 1'b0, start: 8'd0};
    g_wires[1].inserts.push_back(request);
    wait_up_cycle(INIT_REPEAT_AT + CASE_LENGTH);
    if (g_wires[0].init_ups == init_ups_before) begin
      case_fail("L1", "A wrote no INIT with up set");
    end
    if (g_top[0].nacks != nacks_before) begin
      case_fail("L1", "B lost its place in A's flits on the repeated INIT");
    end
    end

    // L3: a transmit reset of A, whose first INIT is lost, so B stays up.
    // A bad word after A's flush makes A send a NACK, and B answers with a
    // marker and a resend while A still initializes.
    wait_up_cycle(MARKER_IN_INIT_AT);
    if (case_runs("L3")) begin
    case_start("L3");
    rewinds_before = g_top[1].rewinds;
    accepted_in_init = 0;
    g_wires[0].corrupt_init = 1'b1;
    rst_tx_n[0] = 1'b0;
    repeat (8) @(posedge tx_clk[0]);
    rst_tx_n[0] = 1'b1;
    wait (u_lane_a.skid_write_reset);
    wait (!u_lane_a.skid_write_reset);
    request = '{kind: WORD_IDLE, ack: 1'b0, up: 1'b0, own_start: 1'b0, start: 8'd0};
    g_wires[1].inserts.push_back(request);
    init_ups_before = g_top[1].inits;
    while (g_top[1].inits == init_ups_before) begin
      @(posedge rx_clk[0]);
      if (u_lane_a.skid_write) begin
        accepted_in_init++;
      end
    end
    if (g_top[1].rewinds == rewinds_before) begin
      case_fail("L3", "B did not answer A's NACK with a marker before it restarted");
    end
    if (accepted_in_init != 0) begin
      case_fail("L3", $sformatf("A accepted %0d flits before B's INIT with up set", accepted_in_init));
    end
    end
  endtask

  task automatic report();
    for (int side = 0; side < 2; side++) begin
      int unsigned inits;
      int unsigned nacks;
      int unsigned rewinds;
      int unsigned markers;
      int unsigned far_abandons;
      logic        first_abandon;
      int unsigned window_received;
      int unsigned window_sent;
      int unsigned trip_min;
      int unsigned trip_max;
      int unsigned trip_count;
      int unsigned lost;
      int unsigned expected_rate;
      if (side == 0) begin
        inits = g_top[0].inits;
        nacks = g_top[0].nacks;
        rewinds = g_top[0].rewinds;
        markers = g_top[0].markers;
        far_abandons = g_top[0].far_abandons;
        first_abandon = g_top[0].first_abandon;
        window_received = g_top[0].window_received;
        window_sent = g_top[0].window_sent;
        trip_min = g_top[0].trip_min;
        trip_max = g_top[0].trip_max;
        trip_count = g_top[0].trip_count;
        lost = g_top[0].last_received_at - g_top[0].first_received_at + 1 - g_top[0].received;
      end else begin
        inits = g_top[1].inits;
        nacks = g_top[1].nacks;
        rewinds = g_top[1].rewinds;
        markers = g_top[1].markers;
        far_abandons = g_top[1].far_abandons;
        first_abandon = g_top[1].first_abandon;
        window_received = g_top[1].window_received;
        window_sent = g_top[1].window_sent;
        trip_min = g_top[1].trip_min;
        trip_max = g_top[1].trip_max;
        trip_count = g_top[1].trip_count;
        lost = g_top[1].last_received_at - g_top[1].first_received_at + 1 - g_top[1].received;
      end

      $display("side %0d: inits %0d, far abandons %0d, first init abandon %0b, far depth %0d",
               side, inits, far_abandons, first_abandon, far_depth[side]);
      $display("side %0d: sent %0d and received %0d flits in %0d cycles, NACKs %0d, rewinds %0d, markers %0d",
               side, window_sent, window_received, RATE_LENGTH, nacks, rewinds, markers);
      $display("side %0d: credit round trip %0d to %0d core cycles over %0d flits, ack_count %0d",
               side, trip_min, trip_max, trip_count, ack_count[side]);
      $display("side %0d: %0d flits received in order, %0d cycles without a flit after the first",
               side, TARGET_FLITS, lost);

      if (inits != 1 + ((reset_kind == "none") ? 0 : 1) + (case_runs("L3") ? 1 : 0)) begin
        $error("side %0d: link came up %0d times", side, inits);
        failures++;
      end
      if (far_abandons != 1 || !first_abandon || far_depth[side] != 5'(SKID_DEPTH)) begin
        $error("side %0d: initialization fields wrong", side);
        failures++;
      end
      // a repaired lane moves two flits in three cycles with both directions loaded
      expected_rate = (repair_position < 89) ? (2 * RATE_LENGTH) / 3 - 1 : RATE_LENGTH;
      if (window_received < expected_rate || window_sent < expected_rate) begin
        $error("side %0d: %0d flits in %0d cycles is below the expected rate", side,
               window_received, RATE_LENGTH);
        failures++;
      end
      if (nacks == 0 || rewinds == 0 || markers == 0) begin
        $error("side %0d: the flipped wire did not lead to a NACK and a replay", side);
        failures++;
      end
      if (trip_count == 0 || (repair_position >= 89 && trip_max > SKID_DEPTH)) begin
        $error("side %0d: round trip not measured or above the skid depth", side);
        failures++;
      end
    end

    if (ack_count[0] != g_top[0].written || ack_count[1] != g_top[1].written) begin
      $error("ack_count did not reach the count of flits written");
      failures++;
    end
    if (g_wires[0].flips_done == 0 || g_wires[1].flips_done == 0) begin
      $error("a wire flip was never applied");
      failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
  endtask

endmodule
