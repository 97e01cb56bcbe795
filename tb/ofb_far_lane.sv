module ofb_far_lane
  import ofb_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [2:0]  lane_id,
  input  logic        strict,

  input  logic        core_hold,
  input  logic [7:0]  init_sequence,
  input  logic [7:0]  init_popped,
  input  int unsigned init_read,
  input  logic        up_level,
  input  logic        down_level,
  input  logic [6:0]  repair,
  input  int unsigned skid_read,

  input  logic        fifo_write,
  input  logic [98:0] fifo_word,
  output int unsigned fifo_written,
  output int unsigned fifo_read_sync,

  output logic [71:0] skid_head,
  output int unsigned skid_written_sync,
  output logic [7:0]  target_sync,
  output logic [7:0]  nack_sequence_sync,
  output logic [7:0]  nack_expected,
  output logic        nack_active_sync,
  output logic [7:0]  control_written_sync,
  output logic [71:0] control_words [8],
  output logic        tx_hold_sync,
  output logic        rx_hold_sync,
  output logic [7:0]  init_applied_sync,
  output int unsigned bad_words,
  output int unsigned dropped_down,

  output logic [89:0] tx_wires,
  output logic [8:0]  tx_credit_tag,
  input  logic [89:0] rx_wires,
  input  logic        rx_corrupt
);

  // transmit side
  logic [98:0] fifo [FIFO_DEPTH];
  int unsigned fifo_write_count;
  int unsigned fifo_read_count;
  int unsigned written_tx_meta;
  int unsigned written_tx;
  logic tx_reset_meta;
  logic tx_reset;
  logic tx_hold_meta;
  logic tx_hold_core;
  logic tx_hold;

  initial begin
    fifo_write_count = 0;
    fifo_read_count = 0;
    written_tx_meta = 0;
    written_tx = 0;
    tx_reset_meta = 1'b1;
    tx_reset = 1'b1;
    tx_hold_meta = 1'b1;
    tx_hold_core = 1'b1;
    tx_hold = 1'b1;
    tx_wires = '0;
    tx_credit_tag = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++)
      fifo[entry] = '0;
  end

  always @(posedge clk_core) begin
    if (fifo_write) begin
      fifo[fifo_write_count % FIFO_DEPTH] <= fifo_word;
      fifo_write_count <= fifo_write_count + 1;
    end
  end

  assign fifo_written = fifo_write_count;

  always @(posedge clk_tx) begin
    tx_reset_meta <= !rst_tx_n;
    tx_reset <= tx_reset_meta;
    tx_hold_meta <= core_hold;
    tx_hold_core <= tx_hold_meta;
    written_tx_meta <= fifo_write_count;
    written_tx <= written_tx_meta;
    tx_hold <= tx_reset || tx_hold_core;
    if (tx_reset || tx_hold_core) begin
      fifo_read_count <= written_tx;
      tx_wires <= '0;
      tx_credit_tag <= '0;
    end else if (written_tx != fifo_read_count) begin
      tx_wires <= fifo[fifo_read_count % FIFO_DEPTH][89:0];
      tx_credit_tag <= fifo[fifo_read_count % FIFO_DEPTH][98:90];
      fifo_read_count <= fifo_read_count + 1;
    end else begin
      tx_wires <= '0;
      tx_credit_tag <= '0;
    end
  end

  // receive side
  logic [71:0] skid [SKID_DEPTH];
  int unsigned skid_write_count;
  logic [89:0] capture;
  logic capture_corrupt;
  logic rx_reset_meta;
  logic rx_reset;
  logic rx_hold_meta;
  logic rx_hold_core;
  logic rx_hold;
  logic [7:0] init_meta;
  logic [7:0] init_seen_rx;
  logic [7:0] init_applied;
  logic up_meta;
  logic up_rx;
  logic down_meta;
  logic down_rx;
  logic [7:0] accepted;
  logic [7:0] sequence_number;
  logic discard;
  logic nack_active;
  logic [7:0] nack_sequence;
  logic [7:0] target;
  logic [7:0] control_written;

  initial begin
    skid_write_count = 0;
    capture = '0;
    capture_corrupt = 1'b0;
    rx_reset_meta = 1'b1;
    rx_reset = 1'b1;
    rx_hold_meta = 1'b1;
    rx_hold_core = 1'b1;
    rx_hold = 1'b1;
    init_meta = '0;
    init_seen_rx = '0;
    init_applied = '0;
    up_meta = 1'b0;
    up_rx = 1'b0;
    down_meta = 1'b0;
    down_rx = 1'b0;
    accepted = '0;
    sequence_number = '0;
    discard = 1'b1;
    nack_active = 1'b0;
    nack_sequence = '0;
    nack_expected = '0;
    target = '0;
    control_written = '0;
    bad_words = 0;
    dropped_down = 0;
    for (int entry = 0; entry < SKID_DEPTH; entry++)
      skid[entry] = '0;
    for (int entry = 0; entry < 8; entry++)
      control_words[entry] = '0;
  end

  assign skid_head = skid[skid_read % SKID_DEPTH];

  task automatic request_nack();
    nack_active = 1'b1;
    nack_expected <= accepted;
    nack_sequence = nack_sequence + 8'd1;
  endtask

  task automatic push_control(input logic [71:0] body);
    control_words[control_written % 8] <= body;
    control_written = control_written + 8'd1;
  endtask

  // nack_active marks an error whose NACK has gone out, and only a MARKER ends it
  task automatic restart_from(input logic [7:0] start);
    discard = 1'b0;
    nack_active = 1'b0;
    sequence_number = start;
    if (ahead(start, accepted)) begin
      discard = 1'b1;
      request_nack();
    end
  endtask

  always @(posedge clk_rx) begin
    logic [88:0] functional;
    logic [71:0] body;
    logic credit;
    logic [3:0] kind;

    rx_reset_meta <= !rst_rx_n;
    rx_reset <= rx_reset_meta;
    rx_hold_meta <= core_hold;
    rx_hold_core <= rx_hold_meta;
    rx_hold <= rx_reset || rx_hold_core;
    init_meta <= init_sequence;
    init_seen_rx <= init_meta;
    up_meta <= up_level;
    up_rx <= up_meta;
    down_meta <= down_level;
    down_rx <= down_meta;
    capture <= rx_wires;
    capture_corrupt <= rx_corrupt;

    if (rx_reset || rx_hold_core) begin
      discard = 1'b1;
      nack_active = 1'b0;
      accepted = '0;
      sequence_number = '0;
    end else begin
      if (init_seen_rx != init_applied) begin
        init_applied = init_seen_rx;
        accepted = init_popped;
        sequence_number = init_popped;
        skid_write_count = init_read;
        discard = 1'b1;
        nack_active = 1'b0;
      end

      functional = unshift(capture, repair);
      body = functional[71:0];
      credit = (repair == REPAIR_NONE) ? capture[89] : 1'b0;
      kind = body[71:68];

      if (!word_good(capture, repair)) begin
        bad_words = bad_words + 1;
        if (strict && !capture_corrupt)
          fail($sformatf("lane %0d: word with a bad CRC that the channel did not corrupt: %h", lane_id, capture));
      end

      // a down lane ignores every word, and counts the data flits that it drops
      if (down_rx) begin
        if (word_good(capture, repair) && functional[88])
          dropped_down = dropped_down + 1;
      end else if (!word_good(capture, repair)) begin
        discard = 1'b1;
        if (!nack_active)
          request_nack();
      end else if (functional[88]) begin
        target = target + {7'd0, credit};
        if (!discard) begin
          if (sequence_number == accepted) begin
            if (skid_write_count - skid_read >= SKID_DEPTH)
              fail($sformatf("lane %0d: data flit arrived with the skid buffer full (sent without a credit)", lane_id));
            skid[skid_write_count % SKID_DEPTH] <= body;
            skid_write_count = skid_write_count + 1;
            accepted = accepted + 8'd1;
            sequence_number = sequence_number + 8'd1;
          end else if (ahead(accepted, sequence_number)) begin
            sequence_number = sequence_number + 8'd1;
          end
        end
      end else begin
        if (strict && kind > WORD_CONFIG)
          fail($sformatf("lane %0d: control word of unknown type %0d", lane_id, kind));
        if (strict && kind <= WORD_CONFIG && (body & unused_mask(kind)) != '0)
          fail($sformatf("lane %0d: control word of type %0d with unused fields set: %h", lane_id, kind, body));
        case (kind)
          WORD_IDLE: target = target + {7'd0, credit};
          WORD_NACK: begin
            target = body[67:60];
            push_control(body);
          end
          WORD_MARKER: begin
            target = body[67:60];
            if (up_rx)
              restart_from(body[59:52]);
          end
          WORD_INIT: begin
            if (body[43:41] == lane_id) begin
              if (strict && (body[47] || body[51:47] < 5'd16 || body[51:47] > 5'd26))
                fail($sformatf("lane %0d: INIT with skid depth %0d", lane_id, body[51:47]));
              target = body[67:60];
              if (body[45] && !nack_active)
                restart_from(body[59:52]);
              push_control(body);
            end else if (strict) begin
              fail($sformatf("lane %0d: INIT from lane %0d", lane_id, body[43:41]));
            end
          end
          WORD_CREDIT: target = body[67:60];
          WORD_CONFIG: begin
            if (strict && body[50:48] != CONFIG_DOWN_REPLY)
              fail($sformatf("lane %0d: CONFIG with opcode %0d from the near die, which only replies", lane_id, body[50:48]));
            target = body[67:60];
            push_control(body);
          end
          default: target = target + {7'd0, credit};
        endcase
      end
    end
  end

  // crossings into the core clock
  int unsigned skid_meta;
  int unsigned read_meta;
  logic [7:0] target_meta;
  logic [7:0] nack_meta;
  logic nack_active_meta;
  logic [7:0] control_meta;
  logic tx_hold_meta_core;
  logic rx_hold_meta_core;
  logic [7:0] applied_meta;

  initial begin
    skid_meta = 0;
    skid_written_sync = 0;
    read_meta = 0;
    fifo_read_sync = 0;
    target_meta = '0;
    target_sync = '0;
    nack_meta = '0;
    nack_sequence_sync = '0;
    nack_active_meta = 1'b0;
    nack_active_sync = 1'b0;
    control_meta = '0;
    control_written_sync = '0;
    tx_hold_meta_core = 1'b1;
    tx_hold_sync = 1'b1;
    rx_hold_meta_core = 1'b1;
    rx_hold_sync = 1'b1;
    applied_meta = '0;
    init_applied_sync = '0;
  end

  always @(posedge clk_core) begin
    skid_meta <= skid_write_count;
    skid_written_sync <= skid_meta;
    read_meta <= fifo_read_count;
    fifo_read_sync <= read_meta;
    target_meta <= target;
    target_sync <= target_meta;
    nack_meta <= nack_sequence;
    nack_sequence_sync <= nack_meta;
    nack_active_meta <= nack_active;
    nack_active_sync <= nack_active_meta;
    control_meta <= control_written;
    control_written_sync <= control_meta;
    tx_hold_meta_core <= tx_hold;
    tx_hold_sync <= tx_hold_meta_core;
    rx_hold_meta_core <= rx_hold;
    rx_hold_sync <= rx_hold_meta_core;
    applied_meta <= init_applied;
    init_applied_sync <= applied_meta;
  end

endmodule
