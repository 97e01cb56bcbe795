module ofb_tx_frame
  import ofb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        up,
  input  logic        repaired,
  input  logic [2:0]  lane_id,

  input  logic [1:0]  send_kind,
  input  logic [71:0] send_word,
  output logic        send_hold,

  input  logic [7:0]  popped_count,
  input  logic        credit_pending,
  input  logic        nack_request,
  input  logic [7:0]  nack_expected,
  input  logic        init_request,
  input  logic        init_ack,
  input  logic        init_up,
  input  logic        init_abandon,
  input  logic [7:0]  send_count,
  output logic        nack_taken,
  output logic        init_taken,
  output logic        credit_taken,
  output logic        p_sent,
  output logic        flit_sent,
  output logic        marker_sent,
  output logic [7:0]  marker_start,

  input  logic        fifo_full,
  input  logic        fifo_reset,
  output logic        fifo_write,
  output logic [89:0] fifo_word
);

  localparam int BUFFER_DEPTH = 4;
  localparam logic [4:0] OWN_DEPTH = 5'(SKID_DEPTH);

  typedef struct packed {
    logic [1:0]  kind;
    logic [71:0] word;
  } send_entry_t;

  send_entry_t buffer_q [BUFFER_DEPTH];
  logic [2:0]  buffer_count_q;
  logic [2:0]  buffer_count_next;
  logic [2:0]  buffer_count_after_pop;
  logic [1:0]  plain_count_q;

  send_entry_t incoming;
  send_entry_t head;
  logic        incoming_ready;
  logic        from_buffer;
  logic        head_ready;
  logic        credit_bit;
  logic        credit_due;
  logic        choose_nack;
  logic        choose_init;
  logic        choose_credit;
  logic        choose_head;
  logic        choose_idle;
  logic        carries_p;
  logic        send_flit;
  logic [71:0] control_body;
  logic [15:0] flit_crc;
  logic [15:0] control_crc;
  logic        head_taken;
  logic        buffer_pop;
  logic        buffer_push;

  // head of the send buffer, or the new word while the buffer is empty
  assign incoming.kind = send_kind;
  assign incoming.word = send_word;
  assign incoming_ready = up && (send_kind != SEND_NONE);
  assign from_buffer = buffer_count_q != 3'd0;
  assign head = from_buffer ? buffer_q[0] : incoming;
  assign head_ready = from_buffer || incoming_ready;

  // word choice
  assign credit_bit = credit_pending && !repaired;
  assign credit_due = repaired && credit_pending && ((plain_count_q == 2'd2) || !head_ready);
  assign choose_nack = nack_request;
  assign choose_init = !choose_nack && init_request;
  assign choose_credit = !choose_nack && !choose_init && credit_due;
  assign choose_head = !choose_nack && !choose_init && !choose_credit && head_ready;
  assign choose_idle = !choose_nack && !choose_init && !choose_credit && !head_ready && credit_bit;
  assign fifo_write = !fifo_full && !fifo_reset
                    && (choose_nack || choose_init || choose_credit || choose_head || choose_idle);

  // data flits and control words have a CRC tree each, so that the word
  // choice runs beside the trees and only picks between them at the end
  assign send_flit = choose_head && (head.kind == SEND_FLIT);

  always_comb begin
    control_body = '0;
    carries_p = 1'b1;
    if (choose_nack) begin
      control_body = {WORD_NACK, popped_count, nack_expected, 52'd0};
    end else if (choose_init) begin
      control_body = {WORD_INIT, popped_count, send_count, OWN_DEPTH, init_ack, init_up,
                      init_abandon, lane_id, 41'd0};
    end else if (choose_credit) begin
      control_body = {WORD_CREDIT, popped_count, 60'd0};
    end else if (choose_head && (head.kind == SEND_MARKER)) begin
      control_body = {WORD_MARKER, popped_count, head.word[7:0], 52'd0};
    end else if (choose_head && (head.kind == SEND_CONFIG)) begin
      control_body = {WORD_CONFIG, popped_count, 8'd0, head.word[51:30], 30'd0};
    end else begin
      carries_p = 1'b0;
    end
  end

  ofb_crc16 u_flit_crc (
    .message({1'b1, credit_bit, head.word}),
    .crc    (flit_crc)
  );

  ofb_crc16 u_control_crc (
    .message({1'b0, credit_bit, control_body}),
    .crc    (control_crc)
  );

  assign fifo_word = send_flit ? {credit_bit, 1'b1, flit_crc, head.word}
                               : {credit_bit, 1'b0, control_crc, control_body};

  // what was written
  assign nack_taken = fifo_write && choose_nack;
  assign init_taken = fifo_write && choose_init;
  assign head_taken = fifo_write && choose_head;
  assign credit_taken = fifo_write && credit_bit;
  assign p_sent = fifo_write && carries_p;
  assign flit_sent = fifo_write && send_flit;
  assign marker_sent = head_taken && (head.kind == SEND_MARKER);
  assign marker_start = head.word[7:0];

  // a repaired lane must send a CREDIT word after two words without P
  always_ff @(posedge clk) begin
    if (reset) begin
      plain_count_q <= '0;
    end else if (fifo_write) begin
      if (carries_p) begin
        plain_count_q <= '0;
      end else if (plain_count_q != 2'd2) begin
        plain_count_q <= plain_count_q + 1'b1;
      end
    end
  end

  // send buffer, emptied whenever the lane is not up
  assign buffer_pop = head_taken && from_buffer;
  assign buffer_push = incoming_ready && !(head_taken && !from_buffer);
  assign buffer_count_after_pop = buffer_count_q - {2'b00, buffer_pop};
  assign buffer_count_next = (buffer_push && (buffer_count_after_pop != 3'(BUFFER_DEPTH)))
                           ? buffer_count_after_pop + 1'b1
                           : buffer_count_after_pop;

  always_ff @(posedge clk) begin
    if (reset || !up) begin
      buffer_count_q <= '0;
      send_hold <= 1'b0;
    end else begin
      buffer_count_q <= buffer_count_next;
      send_hold <= buffer_count_next >= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      for (int index = 0; index < BUFFER_DEPTH - 1; index++) begin
        buffer_q[index] <= buffer_q[index+1];
      end
    end
    if (buffer_push && (buffer_count_after_pop != 3'(BUFFER_DEPTH))) begin
      buffer_q[buffer_count_after_pop[1:0]] <= incoming;
    end
  end

endmodule
