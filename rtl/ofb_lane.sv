module ofb_lane
  import ofb_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        clk_rx,
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,
  input  logic [2:0]  lane_id,

  input  logic        rst_tx_n,
  input  logic        rst_rx_n,

  output logic [87:0] tx_data,
  output logic        tx_valid,
  output logic        tx_spare,
  input  logic [87:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_spare,

  input  logic        lane_reset,
  input  logic        lane_abandon,
  input  logic        lane_down,
  input  logic [6:0]  repair_pos,
  input  logic [1:0]  send_kind,
  input  logic [71:0] send_word,
  input  logic        recv_take,

  output logic        send_hold,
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

  logic        tx_clock;
  logic        rx_clock;
  logic        tx_reset;
  logic        rx_reset;

  logic        lane_reset_q;
  logic        lane_abandon_q;
  logic        lane_down_q;
  logic [6:0]  repair_pos_q;
  logic        repaired_q;
  logic [1:0]  send_kind_q;
  logic [71:0] send_word_q;
  logic        recv_take_q;
  logic [2:0]  lane_id_q;

  logic        up;
  logic        skid_flush;
  logic        init_level;
  logic        credit_pending;
  logic        nack_request;
  logic [7:0]  nack_expected;
  logic        init_request;
  logic        init_ack;
  logic        init_up;
  logic        init_own_abandon;
  logic [7:0]  send_count;
  logic        nack_taken;
  logic        init_taken;
  logic        credit_taken;
  logic        p_sent;
  logic        flit_sent;
  logic        marker_sent;
  logic [7:0]  marker_start;

  logic        fifo_write;
  logic [89:0] fifo_write_word;
  logic        fifo_full;
  logic        fifo_write_reset;
  logic        tx_reset_seen;
  logic        fifo_read;
  logic [89:0] fifo_read_word;
  logic        fifo_empty;
  logic        fifo_read_reset;

  logic        skid_load;
  logic        skid_write;
  logic [71:0] skid_write_data;
  logic        skid_full;
  logic        skid_write_reset;
  logic        skid_pop;
  logic [71:0] skid_read_data;
  logic        skid_empty_now;
  logic        rx_reset_seen;

  logic        core_reset_seen;
  logic        mailbox_rx_reset;
  logic        mailbox_core_reset;
  logic [7:0]  credit_gray;
  logic [7:0]  credit_gray_seen;

  logic        nack_load;
  logic        nack_post;
  logic [7:0]  nack_post_count;
  logic        nack_arrived;
  logic [7:0]  nack_word;
  logic        control_load;
  logic        control_post;
  logic [40:0] control_post_word;
  logic        control_arrived;
  logic [40:0] control_word;
  logic        request_post;
  logic [7:0]  request_post_count;
  logic        request_arrived;
  logic [7:0]  request_word;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  ofb_clock_mux u_tx_clock_mux (
    .func_clk   (clk_tx),
    .scan_clk   (clk_scan),
    .select_scan(scan_mode),
    .out_clk    (tx_clock)
  );

  ofb_clock_mux u_rx_clock_mux (
    .func_clk   (clk_rx),
    .scan_clk   (clk_scan),
    .select_scan(scan_mode),
    .out_clk    (rx_clock)
  );

  ofb_reset_sync u_tx_reset_sync (
    .clk        (tx_clock),
    .rst_n_async(rst_tx_n),
    .scan_mode  (scan_mode),
    .reset      (tx_reset)
  );

  ofb_reset_sync u_rx_reset_sync (
    .clk        (rx_clock),
    .rst_n_async(rst_rx_n),
    .scan_mode  (scan_mode),
    .reset      (rx_reset)
  );

  // inputs from the top
  always_ff @(posedge clk_core) begin
    lane_reset_q <= lane_reset;
    lane_abandon_q <= lane_abandon;
    lane_down_q <= lane_down;
    repair_pos_q <= repair_pos;
    send_kind_q <= send_kind;
    send_word_q <= send_word;
    recv_take_q <= recv_take;
    lane_id_q <= lane_id;
  end

  always_ff @(posedge clk_core) begin
    repaired_q <= repair_pos_q < 7'd89;
  end

  // transmit
  ofb_tx_frame u_tx_frame (
    .clk           (clk_core),
    .reset         (lane_reset_q),
    .up            (up),
    .repaired      (repaired_q),
    .lane_id       (lane_id_q),
    .send_kind     (send_kind_q),
    .send_word     (send_word_q),
    .send_hold     (send_hold),
    .popped_count  (popped_count),
    .credit_pending(credit_pending),
    .nack_request  (nack_request),
    .nack_expected (nack_expected),
    .init_request  (init_request),
    .init_ack      (init_ack),
    .init_up       (init_up),
    .init_abandon  (init_own_abandon),
    .send_count    (send_count),
    .nack_taken    (nack_taken),
    .init_taken    (init_taken),
    .credit_taken  (credit_taken),
    .p_sent        (p_sent),
    .flit_sent     (flit_sent),
    .marker_sent   (marker_sent),
    .marker_start  (marker_start),
    .fifo_full     (fifo_full),
    .fifo_reset    (fifo_write_reset),
    .fifo_write    (fifo_write),
    .fifo_word     (fifo_write_word)
  );

  ofb_tx_fifo u_tx_fifo (
    .write_clk        (clk_core),
    .write_local_reset(lane_reset_q),
    .write_enable     (fifo_write),
    .write_data       (fifo_write_word),
    .full             (fifo_full),
    .write_side_reset (fifo_write_reset),
    .read_reset_seen  (tx_reset_seen),
    .read_clk         (tx_clock),
    .read_local_reset (tx_reset),
    .read_enable      (fifo_read),
    .read_data        (fifo_read_word),
    .empty            (fifo_empty),
    .read_side_reset  (fifo_read_reset)
  );

  ofb_tx_out u_tx_out (
    .clk            (tx_clock),
    .reset          (fifo_read_reset),
    .repair_position(repair_pos_q),
    .fifo_empty     (fifo_empty),
    .fifo_word      (fifo_read_word),
    .fifo_read      (fifo_read),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_spare       (tx_spare)
  );

  // receive
  ofb_rx_capture u_rx_capture (
    .clk               (rx_clock),
    .reset             (rx_reset),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .rx_spare          (rx_spare),
    .repair_position   (repair_pos_q),
    .lane_down         (lane_down_q),
    .init_level        (init_level),
    .popped_count      (popped_count),
    .skid_reset        (skid_write_reset),
    .skid_full         (skid_full),
    .skid_load         (skid_load),
    .skid_write        (skid_write),
    .skid_data         (skid_write_data),
    .credit_gray       (credit_gray),
    .nack_load         (nack_load),
    .nack_post         (nack_post),
    .nack_post_count   (nack_post_count),
    .control_load      (control_load),
    .control_post      (control_post),
    .control_post_word (control_post_word),
    .request_post      (request_post),
    .request_post_count(request_post_count)
  );

  ofb_skid_buffer u_skid_buffer (
    .write_clk        (rx_clock),
    .write_local_reset(rx_reset),
    .write_load       (skid_load),
    .write_enable     (skid_write),
    .write_data       (skid_write_data),
    .full             (skid_full),
    .write_side_reset (skid_write_reset),
    .read_clk         (clk_core),
    .read_local_reset (skid_flush),
    .pop              (skid_pop),
    .read_data        (skid_read_data),
    .empty            (skid_empty_now),
    .write_reset_seen (rx_reset_seen)
  );

  // receive to core crossings
  ofb_sync_bus #(.WIDTH(8)) u_credit_sync (
    .clk     (clk_core),
    .in_async(credit_gray),
    .out_sync(credit_gray_seen)
  );

  ofb_sync2 u_core_reset_sync (
    .clk     (rx_clock),
    .in_async(lane_reset_q),
    .out_sync(core_reset_seen)
  );

  // mailboxes reset with either side, so their event bits start equal
  assign mailbox_rx_reset = rx_reset || core_reset_seen;
  assign mailbox_core_reset = lane_reset_q || rx_reset_seen;

  ofb_mailbox #(.WIDTH(8)) u_nack_mailbox (
    .source_clk  (rx_clock),
    .source_reset(mailbox_rx_reset),
    .load        (nack_load),
    .post        (nack_post),
    .post_word   (nack_post_count),
    .target_clk  (clk_core),
    .target_reset(mailbox_core_reset),
    .arrived     (nack_arrived),
    .word        (nack_word)
  );

  ofb_mailbox #(.WIDTH(41)) u_control_mailbox (
    .source_clk  (rx_clock),
    .source_reset(mailbox_rx_reset),
    .load        (control_load),
    .post        (control_post),
    .post_word   (control_post_word),
    .target_clk  (clk_core),
    .target_reset(mailbox_core_reset),
    .arrived     (control_arrived),
    .word        (control_word)
  );

  ofb_mailbox #(.WIDTH(8)) u_request_mailbox (
    .source_clk  (rx_clock),
    .source_reset(mailbox_rx_reset),
    .load        (request_post),
    .post        (request_post),
    .post_word   (request_post_count),
    .target_clk  (clk_core),
    .target_reset(mailbox_core_reset),
    .arrived     (request_arrived),
    .word        (request_word)
  );

  // link control
  ofb_link_ctrl u_link_ctrl (
    .clk             (clk_core),
    .reset           (lane_reset_q),
    .abandon         (lane_abandon_q),
    .lane_down       (lane_down_q),
    .lane_id         (lane_id_q),
    .recv_take       (recv_take_q),
    .tx_reset_seen   (tx_reset_seen),
    .rx_reset_seen   (rx_reset_seen),
    .skid_empty_now  (skid_empty_now),
    .skid_data       (skid_read_data),
    .skid_pop        (skid_pop),
    .skid_flush      (skid_flush),
    .init_level      (init_level),
    .credit_gray_seen(credit_gray_seen),
    .nack_arrived    (nack_arrived),
    .nack_word       (nack_word),
    .control_arrived (control_arrived),
    .control_word    (control_word),
    .request_arrived (request_arrived),
    .request_word    (request_word),
    .up              (up),
    .credit_pending  (credit_pending),
    .nack_request    (nack_request),
    .nack_expected   (nack_expected),
    .init_request    (init_request),
    .init_ack        (init_ack),
    .init_up         (init_up),
    .init_own_abandon(init_own_abandon),
    .send_count      (send_count),
    .nack_taken      (nack_taken),
    .init_taken      (init_taken),
    .credit_taken    (credit_taken),
    .p_sent          (p_sent),
    .flit_sent       (flit_sent),
    .marker_sent     (marker_sent),
    .marker_start    (marker_start),
    .recv_valid      (recv_valid),
    .recv_flit       (recv_flit),
    .ack_count       (ack_count),
    .nack_valid      (nack_valid),
    .nack_count      (nack_count),
    .link_up         (link_up),
    .init_done       (init_done),
    .init_count      (init_count),
    .init_abandon    (init_abandon),
    .far_depth       (far_depth),
    .far_abandon     (far_abandon),
    .cfg_valid       (cfg_valid),
    .cfg_word        (cfg_word),
    .popped_count    (popped_count),
    .skid_empty      (skid_empty)
  );

  logic fifo_open;

  assign fifo_open = !fifo_full && !fifo_write_reset;

  // while the FIFO takes words, at most four popped credits wait for one, so
  // a credit enters the FIFO within four core cycles of its pop
  credit_return_latency: assert property (@(posedge clk_core)
    disable iff (lane_reset_q || repaired_q || !link_up)
    (fifo_open && $past(fifo_open, 1) && $past(fifo_open, 2) && $past(fifo_open, 3))
    |-> (8'(popped_count - u_link_ctrl.returned_q) <= 8'd4));

endmodule
