module ofb_tb;
  import ofb_tb_pkg::*;

  real period_ns;
  string test;
  longint unsigned seed;
  logic [63:0] random_state;

  // clocks
  logic clk_core;
  logic clk_scan;
  logic [7:0] clk_tx;
  logic [7:0] clk_rx;
  // set at declaration, because the clock processes must wait for the run's period and mode
  // whatever state the simulator starts the variables in
  logic clocks_started = 1'b0;
  logic scan_run;

  // clock pins of the near die, set in the same statements as the bench's own clocks so that
  // both see every edge at once. a scan run stops the functional pins and clocks the near die
  // through clk_scan, and the far die, at the same edges.
  logic near_clk_core;
  logic [7:0] near_clk_tx;
  logic [7:0] near_clk_rx;

  logic rst_core_n;
  logic [7:0] rst_tx_n;
  logic [7:0] rst_rx_n;
  logic far_rst_core_n;
  logic [7:0] far_rst_tx_n;
  logic [7:0] far_rst_rx_n;

  // near die ports
  wire [27:0] scan_out;
  wire [87:0] tx_data [8];
  wire [7:0]  tx_valid;
  wire [7:0]  tx_spare;
  logic [87:0] rx_data [8];
  logic [7:0] rx_valid;
  logic [7:0] rx_spare;
  logic [71:0] near_src_data [8];
  logic [7:0] near_src_valid;
  wire [7:0]  near_src_ready;
  wire [71:0] near_col_data [8];
  wire [7:0]  near_col_valid;
  logic [7:0] near_col_credit;
  wire [4:0]  near_wake_slot;
  wire        near_wake_valid;

  // far die ports
  logic [89:0] far_tx_wires [8];
  logic [8:0]  far_tx_tag [8];
  logic [89:0] far_rx_wires [8];
  logic [7:0]  far_rx_corrupt;
  logic [71:0] far_src_data [8];
  logic [7:0]  far_src_valid;
  logic [7:0]  far_src_ready;
  logic [71:0] far_col_data [8];
  logic [7:0]  far_col_valid;
  logic [7:0]  far_col_credit;
  logic [4:0]  far_wake_slot;
  logic        far_wake_valid;
  logic        command_valid;
  logic [3:0]  command_opcode;
  logic [2:0]  command_lane;
  logic [6:0]  command_repair;
  logic        command_raw;
  logic [7:0]  rewind_request;
  logic [7:0]  far_overrun;
  logic [7:0]  far_link_up;
  logic [7:0]  far_lane_active;
  logic [7:0]  far_lane_down;
  int unsigned far_bad_words;
  int unsigned far_dropped_down [8];
  int unsigned far_moved_in [8];
  int unsigned far_skid_used [8];
  logic [7:0]  far_rewind_done;

  // channels
  logic [89:0] down_in [8];
  logic [89:0] up_wires [8];
  logic [8:0]  up_tag [8];
  logic [8:0]  down_tag [8];
  logic [7:0]  down_request [8];
  logic [2:0]  down_match [8];
  logic [6:0]  down_wire [8];
  logic [7:0]  down_stuck [8];
  int unsigned down_injected [8];
  logic [7:0]  up_request [8];
  logic [2:0]  up_match [8];
  logic [6:0]  up_wire [8];
  logic [7:0]  up_stuck [8];
  int unsigned up_injected [8];
  logic        up_corrupt [8];

  // bench control
  logic near_reset_meta;
  logic near_in_reset;
  logic far_reset_meta;
  logic far_in_reset;
  logic started;
  logic [7:0] near_enable;
  logic [7:0] far_enable;
  logic [1:0] allocate_enable;
  logic [7:0] purge_request;
  logic [7:0] measure_request;
  logic [7:0] near_stall;
  logic [7:0] near_late = '0;
  logic [7:0] far_stall;
  int unsigned delivered_flits [2];
  int unsigned busy_slots [2];
  int unsigned loop_sum [2];
  int unsigned loop_count [2];
  int unsigned loop_max [2];

  localparam logic [2:0] MATCH_ANY = 3'd0;
  localparam logic [2:0] MATCH_DATA = 3'd1;
  localparam logic [2:0] MATCH_CONTROL = 3'd2;
  localparam logic [2:0] MATCH_NACK = 3'd3;
  localparam logic [2:0] MATCH_MARKER = 3'd4;
  localparam logic [2:0] MATCH_CREDIT = 3'd5;
  localparam logic [2:0] MATCH_UP_INIT = 3'd6;
  localparam logic [2:0] MATCH_ACK_INIT = 3'd7;

  localparam int WIRE_VALID = 88;
  localparam int WIRE_SPARE = 89;

  ofb_top dut (
    .clk_core    (near_clk_core),
    .rst_core_n  (rst_core_n),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_run),
    .scan_en     (1'b0),
    .scan_in     (28'd0),
    .scan_out    (scan_out),

    .clk_tx_0    (near_clk_tx[0]),
    .rst_tx_n_0  (rst_tx_n[0]),
    .tx_data_0   (tx_data[0]),
    .tx_valid_0  (tx_valid[0]),
    .tx_spare_0  (tx_spare[0]),
    .clk_rx_0    (near_clk_rx[0]),
    .rst_rx_n_0  (rst_rx_n[0]),
    .rx_data_0   (rx_data[0]),
    .rx_valid_0  (rx_valid[0]),
    .rx_spare_0  (rx_spare[0]),

    .clk_tx_1    (near_clk_tx[1]),
    .rst_tx_n_1  (rst_tx_n[1]),
    .tx_data_1   (tx_data[1]),
    .tx_valid_1  (tx_valid[1]),
    .tx_spare_1  (tx_spare[1]),
    .clk_rx_1    (near_clk_rx[1]),
    .rst_rx_n_1  (rst_rx_n[1]),
    .rx_data_1   (rx_data[1]),
    .rx_valid_1  (rx_valid[1]),
    .rx_spare_1  (rx_spare[1]),

    .clk_tx_2    (near_clk_tx[2]),
    .rst_tx_n_2  (rst_tx_n[2]),
    .tx_data_2   (tx_data[2]),
    .tx_valid_2  (tx_valid[2]),
    .tx_spare_2  (tx_spare[2]),
    .clk_rx_2    (near_clk_rx[2]),
    .rst_rx_n_2  (rst_rx_n[2]),
    .rx_data_2   (rx_data[2]),
    .rx_valid_2  (rx_valid[2]),
    .rx_spare_2  (rx_spare[2]),

    .clk_tx_3    (near_clk_tx[3]),
    .rst_tx_n_3  (rst_tx_n[3]),
    .tx_data_3   (tx_data[3]),
    .tx_valid_3  (tx_valid[3]),
    .tx_spare_3  (tx_spare[3]),
    .clk_rx_3    (near_clk_rx[3]),
    .rst_rx_n_3  (rst_rx_n[3]),
    .rx_data_3   (rx_data[3]),
    .rx_valid_3  (rx_valid[3]),
    .rx_spare_3  (rx_spare[3]),

    .clk_tx_4    (near_clk_tx[4]),
    .rst_tx_n_4  (rst_tx_n[4]),
    .tx_data_4   (tx_data[4]),
    .tx_valid_4  (tx_valid[4]),
    .tx_spare_4  (tx_spare[4]),
    .clk_rx_4    (near_clk_rx[4]),
    .rst_rx_n_4  (rst_rx_n[4]),
    .rx_data_4   (rx_data[4]),
    .rx_valid_4  (rx_valid[4]),
    .rx_spare_4  (rx_spare[4]),

    .clk_tx_5    (near_clk_tx[5]),
    .rst_tx_n_5  (rst_tx_n[5]),
    .tx_data_5   (tx_data[5]),
    .tx_valid_5  (tx_valid[5]),
    .tx_spare_5  (tx_spare[5]),
    .clk_rx_5    (near_clk_rx[5]),
    .rst_rx_n_5  (rst_rx_n[5]),
    .rx_data_5   (rx_data[5]),
    .rx_valid_5  (rx_valid[5]),
    .rx_spare_5  (rx_spare[5]),

    .clk_tx_6    (near_clk_tx[6]),
    .rst_tx_n_6  (rst_tx_n[6]),
    .tx_data_6   (tx_data[6]),
    .tx_valid_6  (tx_valid[6]),
    .tx_spare_6  (tx_spare[6]),
    .clk_rx_6    (near_clk_rx[6]),
    .rst_rx_n_6  (rst_rx_n[6]),
    .rx_data_6   (rx_data[6]),
    .rx_valid_6  (rx_valid[6]),
    .rx_spare_6  (rx_spare[6]),

    .clk_tx_7    (near_clk_tx[7]),
    .rst_tx_n_7  (rst_tx_n[7]),
    .tx_data_7   (tx_data[7]),
    .tx_valid_7  (tx_valid[7]),
    .tx_spare_7  (tx_spare[7]),
    .clk_rx_7    (near_clk_rx[7]),
    .rst_rx_n_7  (rst_rx_n[7]),
    .rx_data_7   (rx_data[7]),
    .rx_valid_7  (rx_valid[7]),
    .rx_spare_7  (rx_spare[7]),

    .src_data_0  (near_src_data[0]),
    .src_valid_0 (near_src_valid[0]),
    .src_ready_0 (near_src_ready[0]),
    .col_data_0  (near_col_data[0]),
    .col_valid_0 (near_col_valid[0]),
    .col_credit_0(near_col_credit[0]),

    .src_data_1  (near_src_data[1]),
    .src_valid_1 (near_src_valid[1]),
    .src_ready_1 (near_src_ready[1]),
    .col_data_1  (near_col_data[1]),
    .col_valid_1 (near_col_valid[1]),
    .col_credit_1(near_col_credit[1]),

    .src_data_2  (near_src_data[2]),
    .src_valid_2 (near_src_valid[2]),
    .src_ready_2 (near_src_ready[2]),
    .col_data_2  (near_col_data[2]),
    .col_valid_2 (near_col_valid[2]),
    .col_credit_2(near_col_credit[2]),

    .src_data_3  (near_src_data[3]),
    .src_valid_3 (near_src_valid[3]),
    .src_ready_3 (near_src_ready[3]),
    .col_data_3  (near_col_data[3]),
    .col_valid_3 (near_col_valid[3]),
    .col_credit_3(near_col_credit[3]),

    .src_data_4  (near_src_data[4]),
    .src_valid_4 (near_src_valid[4]),
    .src_ready_4 (near_src_ready[4]),
    .col_data_4  (near_col_data[4]),
    .col_valid_4 (near_col_valid[4]),
    .col_credit_4(near_col_credit[4]),

    .src_data_5  (near_src_data[5]),
    .src_valid_5 (near_src_valid[5]),
    .src_ready_5 (near_src_ready[5]),
    .col_data_5  (near_col_data[5]),
    .col_valid_5 (near_col_valid[5]),
    .col_credit_5(near_col_credit[5]),

    .src_data_6  (near_src_data[6]),
    .src_valid_6 (near_src_valid[6]),
    .src_ready_6 (near_src_ready[6]),
    .col_data_6  (near_col_data[6]),
    .col_valid_6 (near_col_valid[6]),
    .col_credit_6(near_col_credit[6]),

    .src_data_7  (near_src_data[7]),
    .src_valid_7 (near_src_valid[7]),
    .src_ready_7 (near_src_ready[7]),
    .col_data_7  (near_col_data[7]),
    .col_valid_7 (near_col_valid[7]),
    .col_credit_7(near_col_credit[7]),

    .wake_slot   (near_wake_slot),
    .wake_valid  (near_wake_valid)
  );

  // the far die runs on clk_core, which the near die never sees at its link ports, so the reference
  // model and both sets of collectors work on one clock.
  ofb_far_die far (
    .clk_core       (clk_core),
    .rst_core_n     (far_rst_core_n),
    .clk_tx         (clk_rx),
    .rst_tx_n       (far_rst_tx_n & {8{far_rst_core_n}}),
    .clk_rx         (clk_tx),
    .rst_rx_n       (far_rst_rx_n & {8{far_rst_core_n}}),
    .strict         (1'b1),
    .tx_wires       (far_tx_wires),
    .tx_credit_tag  (far_tx_tag),
    .rx_wires       (far_rx_wires),
    .rx_corrupt     (far_rx_corrupt),
    .src_data       (far_src_data),
    .src_valid      (far_src_valid),
    .src_ready      (far_src_ready),
    .col_data       (far_col_data),
    .col_valid      (far_col_valid),
    .col_credit     (far_col_credit),
    .wake_slot      (far_wake_slot),
    .wake_valid     (far_wake_valid),
    .command_valid  (command_valid),
    .command_opcode (command_opcode),
    .command_lane   (command_lane),
    .command_repair (command_repair),
    .command_raw    (command_raw),
    .rewind_request (rewind_request),
    .overrun        (far_overrun),
    .link_up        (far_link_up),
    .lane_active    (far_lane_active),
    .lane_down      (far_lane_down),
    .bad_words      (far_bad_words),
    .dropped_down   (far_dropped_down),
    .moved_in       (far_moved_in),
    .skid_used      (far_skid_used),
    .rewind_done    (far_rewind_done)
  );

  // PHY and bumps, two cycles each way on the forwarded clock
  for (genvar lane = 0; lane < LANES; lane++) begin : links
    assign down_in[lane] = {tx_spare[lane], tx_valid[lane], tx_data[lane]};

    ofb_link_channel u_down (
      .clk            (clk_tx[lane]),
      .wires_in       (down_in[lane]),
      .side_in        (9'd0),
      .wires_out      (far_rx_wires[lane]),
      .side_out       (down_tag[lane]),
      .corrupt_out    (far_rx_corrupt[lane]),
      .inject_request (down_request[lane]),
      .inject_match   (down_match[lane]),
      .inject_wire    (down_wire[lane]),
      .stuck_wire     (down_stuck[lane]),
      .injected       (down_injected[lane])
    );

    ofb_link_channel u_up (
      .clk            (clk_rx[lane]),
      .wires_in       (far_tx_wires[lane]),
      .side_in        (far_tx_tag[lane]),
      .wires_out      (up_wires[lane]),
      .side_out       (up_tag[lane]),
      .corrupt_out    (up_corrupt[lane]),
      .inject_request (up_request[lane]),
      .inject_match   (up_match[lane]),
      .inject_wire    (up_wire[lane]),
      .stuck_wire     (up_stuck[lane]),
      .injected       (up_injected[lane])
    );

    assign rx_data[lane] = up_wires[lane][87:0];
    assign rx_valid[lane] = up_wires[lane][88];
    assign rx_spare[lane] = up_wires[lane][89];
  end

  ofb_collectors u_near_collectors (
    .clk             (clk_core),
    .col_valid       (near_col_valid),
    .in_reset        (near_in_reset || !started),
    .stall           (near_stall),
    .late            (near_late),
    .col_credit      (near_col_credit)
  );

  ofb_collectors u_far_collectors (
    .clk             (clk_core),
    .col_valid       (far_col_valid),
    .in_reset        (far_in_reset || !started),
    .stall           (far_stall),
    .late            (8'd0),
    .col_credit      (far_col_credit)
  );

  ofb_ref_model u_ref (
    .clk             (clk_core),
    .seed            (seed),
    .near_src_data   (near_src_data),
    .near_src_valid  (near_src_valid),
    .near_src_ready  (near_src_ready),
    .far_src_data    (far_src_data),
    .far_src_valid   (far_src_valid),
    .far_src_ready   (far_src_ready),
    .near_col_data   (near_col_data),
    .near_col_valid  (near_col_valid),
    .far_col_data    (far_col_data),
    .far_col_valid   (far_col_valid),
    .near_wake_slot  (near_wake_slot),
    .near_wake_valid (near_wake_valid),
    .far_wake_slot   (far_wake_slot),
    .far_wake_valid  (far_wake_valid),
    .judging         (started),
    .near_in_reset   (near_in_reset),
    .far_in_reset    (far_in_reset),
    .near_enable     (near_enable),
    .far_enable      (far_enable),
    .allocate_enable (allocate_enable),
    .purge_request   (purge_request),
    .delivered_flits (delivered_flits),
    .busy_slots      (busy_slots),
    .loop_sum        (loop_sum),
    .loop_count      (loop_count),
    .loop_max        (loop_max),
    .measure_request (measure_request)
  );

  // clocks
  real core_high;
  real core_low;

  initial begin
    clk_core = 1'b0;
    near_clk_core = 1'b0;
    clk_scan = 1'b0;
    wait (clocks_started);
    forever begin
      clk_core = 1'b1;
      if (scan_run)
        clk_scan = 1'b1;
      else
        near_clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      if (scan_run)
        clk_scan = 1'b0;
      else
        near_clk_core = 1'b0;
      #(core_low);
    end
  end

  initial begin
    wait (clocks_started);
    if (!scan_run)
      forever #5.0 clk_scan = !clk_scan;
  end

  // transmit and receive clocks run at the core period with fixed phases, skewed slightly from lane to lane.
  // a test may move a transmit clock's phase: tx_adjust_ns lengthens the next low phase once.
  real tx_adjust_ns [8];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_clocks
    initial begin
      real low_ns;
      clk_tx[lane] = 1'b0;
      near_clk_tx[lane] = 1'b0;
      tx_adjust_ns[lane] = 0.0;
      wait (clocks_started);
      if (!scan_run)
        #((0.31 * period_ns) + 0.013 * lane);
      forever begin
        clk_tx[lane] = 1'b1;
        near_clk_tx[lane] = !scan_run;
        #(core_high);
        clk_tx[lane] = 1'b0;
        near_clk_tx[lane] = 1'b0;
        low_ns = core_low + tx_adjust_ns[lane];
        tx_adjust_ns[lane] = 0.0;
        #(low_ns);
      end
    end

    initial begin
      clk_rx[lane] = 1'b0;
      near_clk_rx[lane] = 1'b0;
      wait (clocks_started);
      if (!scan_run)
        #((0.62 * period_ns) + 0.017 * lane);
      forever begin
        clk_rx[lane] = 1'b1;
        near_clk_rx[lane] = !scan_run;
        #(core_high);
        clk_rx[lane] = 1'b0;
        near_clk_rx[lane] = 1'b0;
        #(core_low);
      end
    end
  end

  // reset windows: samples from the second edge after assertion to the second edge after release
  initial begin
    near_reset_meta = 1'b1;
    near_in_reset = 1'b1;
    far_reset_meta = 1'b1;
    far_in_reset = 1'b1;
  end

  always @(posedge clk_core) begin
    near_reset_meta <= !rst_core_n;
    near_in_reset <= near_reset_meta;
    far_reset_meta <= !far_rst_core_n;
    far_in_reset <= far_reset_meta;
  end

  // chain ends at the top: in the functional mode the scan_out bits of the lanes' chains stay
  // low, since the top's register at each chain's end takes its lane's scan output only with
  // scan_mode high; the shift through them is checked on the netlists (make scan-sim-ofb_top)
  always @(negedge near_clk_core) begin
    if (!scan_run && started) begin
      assert (scan_out[27:4] == '0)
        else fail($sformatf("scan_out[27:4] %h in the functional mode", scan_out[27:4]));
    end
  end

  // no port of the near die accepts or delivers while its core is in reset
  always @(posedge clk_core) begin
    if (near_in_reset && started) begin
      assert (near_src_ready == '0)
        else fail($sformatf("src_ready %b high while the core is in reset", near_src_ready));
      assert (near_col_valid == '0)
        else fail($sformatf("col_valid %b high while the core is in reset", near_col_valid));
      assert (!near_wake_valid)
        else fail("wake_valid high while the core is in reset");
    end
  end

  // credit round trip of the near die's flits
  real transfer_times [256][4];
  int transfer_head [256];
  int transfer_count [256];
  logic measuring;
  int round_trip_min;
  int round_trip_max;
  int round_trip_samples;
  int lane_flits_down [8];
  int lane_flits_up [8];

  initial begin
    measuring = 1'b0;
    round_trip_min = 1000;
    round_trip_max = 0;
    round_trip_samples = 0;
    for (int tag = 0; tag < 256; tag++) begin
      transfer_head[tag] = 0;
      transfer_count[tag] = 0;
      for (int entry = 0; entry < 4; entry++)
        transfer_times[tag][entry] = 0.0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_flits_down[lane] = 0;
      lane_flits_up[lane] = 0;
    end
  end

  always @(posedge clk_core) begin
    int tag;
    for (int source = 0; source < LANES; source++) begin
      if (near_src_valid[source] && near_src_ready[source]) begin
        tag = int'(near_src_data[source][71:64]);
        if (transfer_count[tag] < 4) begin
          transfer_times[tag][(transfer_head[tag] + transfer_count[tag]) % 4] = $realtime;
          transfer_count[tag] = transfer_count[tag] + 1;
        end
      end
    end
  end

  // round trip of a near flit: from the core edge of its source transfer to the receive edge at which the
  // near die captures the credit bit that the far die returned for it, rounded up to whole cycles, plus the
  // near die's own documented part after capture (capture and decode 2, counter synchronizer 2, arbiter 1).
  // the far die tags each credit with the flit it stands for, and credits of one tag return in order.
  localparam int NEAR_CREDIT_PART = 5;

  for (genvar lane = 0; lane < LANES; lane++) begin : round_trips
    always @(posedge clk_rx[lane]) begin
      int tag;
      int cycles;
      if (up_tag[lane][8] && up_wires[lane][89]) begin
        tag = int'(up_tag[lane][7:0]);
        if (transfer_count[tag] > 0) begin
          cycles = $rtoi($ceil(($realtime - transfer_times[tag][transfer_head[tag]]) / period_ns - 0.001)) + NEAR_CREDIT_PART;
          transfer_head[tag] = (transfer_head[tag] + 1) % 4;
          transfer_count[tag] = transfer_count[tag] - 1;
          if (measuring) begin
            round_trip_samples = round_trip_samples + 1;
            if (cycles < round_trip_min)
              round_trip_min = cycles;
            if (cycles > round_trip_max)
              round_trip_max = cycles;
          end
        end
      end
      if (measuring && up_wires[lane][89] && far_rx_repaired(lane))
        lane_flits_up[lane] = lane_flits_up[lane] + 1;
      else if (measuring && up_wires[lane][88] && !far_rx_repaired(lane))
        lane_flits_up[lane] = lane_flits_up[lane] + 1;
    end

    always @(posedge clk_tx[lane]) begin
      if (measuring && far_rx_wires[lane][89] && far_rx_repaired(lane))
        lane_flits_down[lane] = lane_flits_down[lane] + 1;
      else if (measuring && far_rx_wires[lane][88] && !far_rx_repaired(lane))
        lane_flits_down[lane] = lane_flits_down[lane] + 1;
    end
  end

  logic [7:0] repaired_lanes;
  logic [7:0] reinitialized;

  // good NACK words from the near die on unrepaired lanes
  int unsigned near_nacks [8];

  for (genvar lane = 0; lane < LANES; lane++) begin : nack_counters
    initial near_nacks[lane] = 0;

    always @(posedge clk_tx[lane]) begin
      if (!repaired_lanes[lane] && word_good(far_rx_wires[lane], REPAIR_NONE) && !far_rx_wires[lane][88]
          && far_rx_wires[lane][71:68] == WORD_NACK)
        near_nacks[lane] = near_nacks[lane] + 1;
    end
  end

  // sequence number of the next data flit on each unrepaired lane, from the near die's own
  // MARKER and up INIT words. the far end sets R from both, so an INIT with up set that follows
  // another, or a MARKER, must carry the count that the data flits have reached since. an INIT
  // with up clear carries it too, until a reset or a lane flush clears the count.
  logic [7:0] near_next_flit [8];
  logic near_next_known [8];
  int unsigned near_markers [8];
  int unsigned near_starts_checked [8];
  int unsigned near_up_inits [8];
  int unsigned near_clear_up_starts [8];

  for (genvar lane = 0; lane < LANES; lane++) begin : start_counts
    initial begin
      near_clear_up_starts[lane] = 0;
      near_next_flit[lane] = '0;
      near_next_known[lane] = 1'b0;
      near_markers[lane] = 0;
      near_starts_checked[lane] = 0;
      near_up_inits[lane] = 0;
    end

    always @(posedge clk_tx[lane]) begin
      logic [71:0] body;
      body = down_in[lane][71:0];
      if (repaired_lanes[lane] || !rst_tx_n[lane] || !rst_core_n || !far_rst_core_n || !far_lane_active[lane]
          || !word_good(down_in[lane], REPAIR_NONE)) begin
        near_next_known[lane] = 1'b0;
      end else if (down_in[lane][WIRE_VALID]) begin
        near_next_flit[lane] = near_next_flit[lane] + 8'd1;
      end else if (body[71:68] == WORD_MARKER) begin
        near_next_flit[lane] = body[59:52];
        near_next_known[lane] = 1'b1;
        near_markers[lane] = near_markers[lane] + 1;
      end else if (body[71:68] == WORD_INIT) begin
        if (near_next_known[lane]) begin
          near_starts_checked[lane] = near_starts_checked[lane] + 1;
          assert (body[59:52] == near_next_flit[lane])
            else fail($sformatf("lane %0d: INIT with up %b starts at %0d, but the next data flit is %0d", lane,
                                body[45], body[59:52], near_next_flit[lane]));
          if (!body[45])
            near_clear_up_starts[lane] = near_clear_up_starts[lane] + 1;
        end
        if (body[45]) begin
          near_next_flit[lane] = body[59:52];
          near_up_inits[lane] = near_up_inits[lane] + 1;
        end
        near_next_known[lane] = body[45];
      end
    end
  end

  // from a core reset of the near die until a lane has come up, every INIT of the lane carries
  // abandon, through any other reset of the lane in between
  logic [7:0] near_abandon_due;
  int unsigned near_abandon_inits [8];

  for (genvar lane = 0; lane < LANES; lane++) begin : abandon_notices
    initial begin
      near_abandon_due[lane] = 1'b1;
      near_abandon_inits[lane] = 0;
    end

    always @(posedge clk_tx[lane]) begin
      if (!rst_core_n) begin
        near_abandon_due[lane] = 1'b1;
      end else if (!repaired_lanes[lane] && word_good(down_in[lane], REPAIR_NONE) && !down_in[lane][WIRE_VALID]
                   && down_in[lane][71:68] == WORD_INIT) begin
        if (near_abandon_due[lane]) begin
          near_abandon_inits[lane] = near_abandon_inits[lane] + 1;
          assert (down_in[lane][44])
            else fail($sformatf("lane %0d: INIT with abandon clear before the lane came up after the core reset", lane));
        end
        if (down_in[lane][45])
          near_abandon_due[lane] = 1'b0;
      end
    end
  end

  // good INIT words from the far die at each unrepaired near lane, and those with up set
  int unsigned far_inits [8];
  int unsigned far_up_inits [8];

  for (genvar lane = 0; lane < LANES; lane++) begin : init_counters
    initial begin
      far_inits[lane] = 0;
      far_up_inits[lane] = 0;
    end

    always @(posedge clk_rx[lane]) begin
      if (!repaired_lanes[lane] && word_good(up_wires[lane], REPAIR_NONE) && !up_wires[lane][WIRE_VALID]
          && up_wires[lane][71:68] == WORD_INIT) begin
        far_inits[lane] = far_inits[lane] + 1;
        if (up_wires[lane][45])
          far_up_inits[lane] = far_up_inits[lane] + 1;
      end
    end
  end

  // the near die's first INIT after the far die restarted a lane that was up. the INIT with ack
  // clear that restarts the lane is received before the flush, so that first INIT must carry ack.
  logic [7:0] restart_watch;
  int unsigned far_restarts [8];
  int unsigned restarts_answered [8];

  for (genvar lane = 0; lane < LANES; lane++) begin : restart_acks
    initial begin
      far_restarts[lane] = 0;
      restarts_answered[lane] = 0;
    end

    always @(posedge clk_rx[lane]) begin
      if (restart_watch[lane] && word_good(up_wires[lane], REPAIR_NONE) && !up_wires[lane][WIRE_VALID]
          && up_wires[lane][71:68] == WORD_INIT && !up_wires[lane][46])
        far_restarts[lane] = far_restarts[lane] + 1;
    end

    always @(posedge clk_tx[lane]) begin
      if (restarts_answered[lane] != far_restarts[lane] && word_good(down_in[lane], REPAIR_NONE)
          && !down_in[lane][WIRE_VALID] && down_in[lane][71:68] == WORD_INIT) begin
        restarts_answered[lane] = far_restarts[lane];
        assert (down_in[lane][46])
          else fail($sformatf("lane %0d: first INIT after the far die restarted the lane has ack clear", lane));
      end
    end
  end

  always @(posedge clk_core)
    reinitialized <= reinitialized | ~far_link_up;

  function automatic logic far_rx_repaired(input int lane);
    return repaired_lanes[lane];
  endfunction

  // moved sources while lanes are down. a near source is watched once its lane's resend is done, and a
  // near collector port while its far source crosses on another lane.
  localparam int SERVICE_WINDOW = 64;
  localparam int MOVED_WINDOW = 512;
  localparam real MOVED_SHARE = 0.25;
  localparam real RATE_TOLERANCE = 0.02;
  // the far die serves the two sources of a shared lane in turn
  localparam real FAR_MOVED_SHARE = 0.5;

  logic sharing;
  logic [7:0] source_watch;
  logic [7:0] port_watch;
  int near_taken [8];
  int near_granted [8];
  int near_given [8];
  int far_due [8];
  int source_waiting [8];
  int port_waiting [8];
  int link_own [2][8];
  int link_moved [2][8];
  int window_cycles;
  int window_taken;

  initial begin
    sharing = 1'b0;
    source_watch = '0;
    port_watch = '0;
    window_cycles = 0;
    window_taken = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      near_taken[lane] = 0;
      near_granted[lane] = 0;
      near_given[lane] = 0;
      far_due[lane] = 0;
      source_waiting[lane] = 0;
      port_waiting[lane] = 0;
      for (int direction = 0; direction < 2; direction++) begin
        link_own[direction][lane] = 0;
        link_moved[direction][lane] = 0;
      end
    end
  end

  always @(posedge clk_core) begin
    int crossing;
    int leaving;
    crossing = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sharing) begin
        near_taken[lane] = near_taken[lane] + int'(near_src_valid[lane] && near_src_ready[lane]);
        near_granted[lane] = near_granted[lane] + int'(near_src_ready[lane]);
        near_given[lane] = near_given[lane] + int'(near_col_valid[lane]);
      end
      if (started)
        far_due[lane] = far_due[lane] + int'(far_src_valid[lane] && far_src_ready[lane]) - int'(near_col_valid[lane]);

      // service of every watched source and port
      if (source_watch[lane] && near_src_valid[lane] && !near_src_ready[lane])
        source_waiting[lane] = source_waiting[lane] + 1;
      else
        source_waiting[lane] = 0;
      if (source_waiting[lane] > SERVICE_WINDOW) begin
        fail($sformatf("moved source %0d offered for %0d cycles without a transfer", lane, SERVICE_WINDOW));
        source_waiting[lane] = 0;
      end
      if (port_watch[lane] && far_due[lane] > 0 && !near_col_valid[lane])
        port_waiting[lane] = port_waiting[lane] + 1;
      else
        port_waiting[lane] = 0;
      if (port_waiting[lane] > SERVICE_WINDOW) begin
        fail($sformatf("near collector %0d got none of %0d flits due from moved far source %0d in %0d cycles",
                       lane, far_due[lane], lane, SERVICE_WINDOW));
        port_waiting[lane] = 0;
      end
      if (port_watch[lane] && near_col_valid[lane])
        crossing = crossing + 1;
      if (source_watch[lane] && near_src_valid[lane] && near_src_ready[lane])
        window_taken = window_taken + 1;
    end

    // one flit a cycle on each detour. the transmit clocks of all lanes share one phase to within
    // 0.1 ns, so flits that crossed the transmit detour in different cycles leave in different cycles.
    if (crossing > 1)
      fail($sformatf("%0d flits for ports of down lanes %b given in one cycle", crossing, port_watch));
    leaving = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (far_rx_wires[lane][88] && int'(far_rx_wires[lane][66:64]) != lane && !repaired_lanes[lane])
        leaving = leaving + 1;
    end
    if (sharing && leaving > 1)
      fail($sformatf("%0d moved flits left the near die in one cycle", leaving));
    if (source_watch != '0) begin
      window_cycles = window_cycles + 1;
      if (window_cycles == SERVICE_WINDOW) begin
        if (window_taken > SERVICE_WINDOW)
          fail($sformatf("moved sources %b made %0d transfers in %0d cycles", source_watch, window_taken, SERVICE_WINDOW));
        window_cycles = 0;
        window_taken = 0;
      end
    end else begin
      window_cycles = 0;
      window_taken = 0;
    end
  end

  // data flits on each lane by source, own or moved
  for (genvar lane = 0; lane < LANES; lane++) begin : link_sources
    always @(posedge clk_tx[lane]) begin
      if (sharing && far_rx_wires[lane][88] && !repaired_lanes[lane]) begin
        if (int'(far_rx_wires[lane][66:64]) == lane)
          link_own[0][lane] = link_own[0][lane] + 1;
        else
          link_moved[0][lane] = link_moved[0][lane] + 1;
      end
    end

    always @(posedge clk_rx[lane]) begin
      if (sharing && up_wires[lane][88] && !repaired_lanes[lane]) begin
        if (int'(up_wires[lane][66:64]) == lane)
          link_own[1][lane] = link_own[1][lane] + 1;
        else
          link_moved[1][lane] = link_moved[1][lane] + 1;
      end
    end
  end

  // a receive reset of the lane that carries the next CONFIG word: the near receive side for a word
  // of the far die, the far receive side for a word of the near die. the reset is asserted at the
  // transmit register, so that it holds the receiving capture before the word reaches it.
  localparam int CUT_CYCLES = 10;

  logic [7:0] cut_far_config;
  logic [7:0] cut_near_config;
  int unsigned configs_cut;
  int unsigned near_configs [8];

  initial begin
    cut_far_config = '0;
    cut_near_config = '0;
    configs_cut = 0;
    for (int lane = 0; lane < LANES; lane++)
      near_configs[lane] = 0;
  end

  function automatic logic carries_config(input logic [89:0] wires);
    return word_good(wires, REPAIR_NONE) && !wires[WIRE_VALID] && wires[71:68] == WORD_CONFIG;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : config_cuts
    always @(posedge clk_tx[lane]) begin
      if (!repaired_lanes[lane] && carries_config(down_in[lane]))
        near_configs[lane] = near_configs[lane] + 1;
    end

    always @(posedge clk_rx[lane]) begin
      if (cut_far_config[lane] && !repaired_lanes[lane] && carries_config(far_tx_wires[lane])) begin
        cut_far_config[lane] = 1'b0;
        configs_cut = configs_cut + 1;
        rst_rx_n[lane] = 1'b0;
        repeat (CUT_CYCLES) @(posedge clk_rx[lane]);
        rst_rx_n[lane] = 1'b1;
      end
    end

    always @(posedge clk_tx[lane]) begin
      if (cut_near_config[lane] && !repaired_lanes[lane] && carries_config(down_in[lane])) begin
        cut_near_config[lane] = 1'b0;
        configs_cut = configs_cut + 1;
        far_rst_rx_n[lane] = 1'b0;
        repeat (CUT_CYCLES) @(posedge clk_tx[lane]);
        far_rst_rx_n[lane] = 1'b1;
      end
    end
  end

  // run control: the program drives its signals a tenth of a period after the core edge
  task automatic tick();
    @(posedge clk_core);
    #(0.1 * period_ns);
  endtask

  task automatic cycles_wait(input int count);
    repeat (count) tick();
  endtask

  task automatic wait_links(input int limit);
    int waited;
    waited = 0;
    while (!(far_link_up == 8'hff && far_lane_active == 8'hff)) begin
      tick();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("links not up after %0d cycles (far link_up %b, active %b)", limit, far_link_up, far_lane_active));
        break;
      end
    end
    cycles_wait(8);
  endtask

  // every reset of a lane is followed by a new INIT exchange, which the far lane shows by going down and up
  task automatic wait_reinit(input int lane, input int limit);
    int waited;
    waited = 0;
    while (!(reinitialized[lane] && far_link_up == 8'hff)) begin
      tick();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("lane %0d: no new INIT exchange with the far die within %0d cycles of its reset", lane, limit));
        break;
      end
    end
    cycles_wait(8);
  endtask

  task automatic far_command(input logic [3:0] opcode, input int lane, input logic [6:0] repair);
    tick();
    command_valid = 1'b1;
    command_raw = 1'b0;
    command_opcode = opcode;
    command_lane = 3'(lane);
    command_repair = repair;
    tick();
    command_valid = 1'b0;
  endtask

  // a CONFIG word sent whatever the state of its lane
  task automatic far_raw_command(input logic [3:0] opcode, input int lane, input logic [6:0] repair);
    tick();
    command_valid = 1'b1;
    command_raw = 1'b1;
    command_opcode = opcode;
    command_lane = 3'(lane);
    command_repair = repair;
    tick();
    command_valid = 1'b0;
    command_raw = 1'b0;
  endtask

  task automatic wait_lane_up(input int lane, input int limit);
    int waited;
    waited = 0;
    while (!(far_link_up[lane] && far_lane_active[lane])) begin
      tick();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("lane %0d not up again after %0d cycles", lane, limit));
        break;
      end
    end
    cycles_wait(8);
  endtask

  task automatic inject_down(input int lane, input logic [2:0] match, input int wire_index);
    tick();
    down_match[lane] = match;
    down_wire[lane] = 7'(wire_index);
    down_request[lane] = down_request[lane] + 8'd1;
  endtask

  task automatic inject_up(input int lane, input logic [2:0] match, input int wire_index);
    tick();
    up_match[lane] = match;
    up_wire[lane] = 7'(wire_index);
    up_request[lane] = up_request[lane] + 8'd1;
  endtask

  task automatic wait_injected(input int lane, input logic up, input int count, input int limit);
    int waited;
    waited = 0;
    while ((up ? up_injected[lane] : down_injected[lane]) < count) begin
      tick();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s lane %0d: injection %0d not made in %0d cycles", up ? "far to near" : "near to far", lane, count, limit));
        break;
      end
    end
  endtask

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  // payload per direction in flits a cycle over a window
  task automatic measure(input int window, output real near_to_far, output real far_to_near);
    int unsigned start [2];
    tick();
    start[0] = delivered_flits[0];
    start[1] = delivered_flits[1];
    cycles_wait(window);
    near_to_far = real'(delivered_flits[0] - start[0]) / real'(window);
    far_to_near = real'(delivered_flits[1] - start[1]) / real'(window);
  endtask

  function automatic real gbps(input real flits_per_cycle);
    return flits_per_cycle * 64.0 / period_ns;
  endfunction

  task automatic check_rate(input string when, input real fraction);
    real near_to_far;
    real far_to_near;
    measure(400, near_to_far, far_to_near);
    $display("rate %s: %.1f Gb/s near to far, %.1f Gb/s far to near", when, gbps(near_to_far), gbps(far_to_near));
    assert (near_to_far >= fraction * LANES && far_to_near >= fraction * LANES)
      else fail($sformatf("rate %s below %.0f%% of one flit a cycle on every lane", when, fraction * 100.0));
  endtask

  // per lane and direction, because one lane short of credits hides in the sum of eight
  task automatic check_lane_rates(input string when, input real fraction);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_flits_down[lane] = 0;
      lane_flits_up[lane] = 0;
    end
    tick();
    measuring = 1'b1;
    cycles_wait(400);
    measuring = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      assert (lane_flits_down[lane] >= $rtoi(fraction * 400.0) && lane_flits_up[lane] >= $rtoi(fraction * 400.0))
        else fail($sformatf("lane %0d %s: %0d flits near to far and %0d far to near in 400 cycles", lane, when,
                            lane_flits_down[lane], lane_flits_up[lane]));
    end
  endtask

  // with its collector stalled, the far skid buffer of a lane must fill to the depth that the far
  // die reported, since every credit lost on the link has been restored by a P field since
  task automatic check_far_fill(input int lane);
    int unsigned most;
    most = 0;
    tick();
    far_stall[lane] = 1'b1;
    repeat (150) begin
      tick();
      if (far_skid_used[lane] > most)
        most = far_skid_used[lane];
    end
    far_stall[lane] = 1'b0;
    assert (most == SKID_DEPTH)
      else fail($sformatf("lane %0d filled the far skid buffer to %0d of %0d entries", lane, most, SKID_DEPTH));
    cycles_wait(100);
  endtask

  task automatic start_traffic();
    near_enable = 8'hff;
    far_enable = 8'hff;
    allocate_enable = 2'b11;
  endtask

  task automatic drain(input int limit);
    int waited;
    tick();
    allocate_enable = 2'b00;
    near_enable = 8'hff;
    far_enable = 8'hff;
    near_stall = '0;
    far_stall = '0;
    cycles_wait(4);
    waited = 0;
    while (busy_slots[0] != 0 || busy_slots[1] != 0) begin
      tick();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%0d near-to-far and %0d far-to-near slots still in flight after %0d cycles", busy_slots[0], busy_slots[1], limit));
        break;
      end
    end
    cycles_wait(20);
  endtask

  task automatic wait_lane_down(input int lane, input int limit);
    int waited;
    waited = 0;
    while (!far_lane_down[lane]) begin
      tick();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("lane %0d not down after %0d cycles", lane, limit));
        break;
      end
    end
  endtask

  // the near die must resend, on the shared lane, every flit that the far die dropped on the down lane
  task automatic wait_moved(input int lane, input int unsigned dropped_base, input int unsigned moved_base, input int limit);
    int unsigned dropped;
    int waited;
    dropped = far_dropped_down[lane] - dropped_base;
    waited = 0;
    while (far_moved_in[lane] - moved_base < dropped) begin
      tick();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("lane %0d: %0d of %0d dropped flits arrived on the shared lane within %0d cycles", lane,
                       far_moved_in[lane] - moved_base, dropped, limit));
        break;
      end
    end
  endtask

  // the far sources stop at a core reset of the near die, because every slot in flight is abandoned
  task automatic core_reset_pulse(input int length_cycles);
    far_enable = '0;
    reinitialized = '0;
    rst_core_n = 1'b0;
    #(length_cycles * period_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic near_core_reset(input int length_cycles);
    tick();
    #(0.2 * period_ns);
    core_reset_pulse(length_cycles);
  endtask

  // traffic restarts once every far lane has been initialized again
  task automatic recover_core_reset(input int limit);
    int waited;
    waited = 0;
    while (reinitialized != 8'hff || far_link_up != 8'hff) begin
      tick();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("lanes not initialized again %0d cycles after the core reset (%b)", limit, reinitialized & far_link_up));
        break;
      end
    end
    cycles_wait(8);
    purge_request = purge_request + 8'd1;
    far_enable = 8'hff;
  endtask

  task automatic pulse_tx_reset(input int lane, input int length_cycles);
    rst_tx_n[lane] = 1'b0;
    #(length_cycles * period_ns);
    rst_tx_n[lane] = 1'b1;
  endtask

  task automatic pulse_rx_reset(input int lane, input int length_cycles);
    rst_rx_n[lane] = 1'b0;
    #(length_cycles * period_ns);
    rst_rx_n[lane] = 1'b1;
  endtask

  // tests
  task automatic run_workload();
    real near_to_far;
    real far_to_near;
    real payload;
    int loop;
    cycles_wait(300);
    tick();
    measure_request = measure_request + 8'd1;
    measuring = 1'b1;
    measure(1000, near_to_far, far_to_near);
    measuring = 1'b0;
    payload = gbps(near_to_far < far_to_near ? near_to_far : far_to_near);
    loop = int'(loop_max[0] > loop_max[1] ? loop_max[0] : loop_max[1]);
    $display("payload %.1f Gb/s near to far, %.1f Gb/s far to near", gbps(near_to_far), gbps(far_to_near));
    $display("round trip %0d to %0d cycles over %0d credits", round_trip_min, round_trip_max, round_trip_samples);
    $display("slot loop mean %.1f near to far, %.1f far to near, longest %0d",
             real'(loop_sum[0]) / real'(loop_count[0] + 1), real'(loop_sum[1]) / real'(loop_count[1] + 1), loop);
    assert (round_trip_samples > 0)
      else fail("no credit round trip was measured");
    $display("FIGURE payload_gbps %.1f", payload);
    $display("FIGURE round_trip_cycles %0d", round_trip_max);
    $display("FIGURE slot_loop_cycles %0d", loop);
  endtask

  task automatic wait_far_slot(input int source, input int slot, input int limit);
    int waited;
    waited = 0;
    while (!(far_src_valid[source] && far_src_ready[source] && int'(far_src_data[source][71:67]) == slot)) begin
      tick();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("far source %0d sent no flit of slot %0d in %0d cycles", source, slot, limit));
        break;
      end
    end
  endtask

  task automatic one_direction();
    real near_to_far;
    real far_to_near;

    // credits return on idle words
    for (int direction = 0; direction < 2; direction++) begin
      tick();
      near_enable = direction == 0 ? 8'h00 : 8'hff;
      far_enable = direction == 0 ? 8'hff : 8'h00;
      cycles_wait(100);
      measure(300, near_to_far, far_to_near);
      $display("one direction: %.1f Gb/s near to far, %.1f Gb/s far to near", gbps(near_to_far), gbps(far_to_near));
      assert ((direction == 0 ? far_to_near : near_to_far) >= 0.97 * LANES)
        else fail("one direction alone below 97% of one flit a cycle on every lane");
    end
    tick();
    near_enable = 8'hff;
    far_enable = 8'hff;
  endtask

  task automatic run_stalls();
    logic [7:0] near_next;
    logic [7:0] far_next;
    cycles_wait(200);
    one_direction();
    for (int step = 0; step < 1200; step++) begin
      near_next = near_stall;
      far_next = far_stall;
      for (int port = 0; port < LANES; port++) begin
        if (random_below(16) == 0)
          near_next[port] = !near_next[port] && random_below(2) == 0;
        if (random_below(16) == 0)
          far_next[port] = !far_next[port] && random_below(2) == 0;
      end
      // both ports of one staging pair at once
      if (step >= 400 && step < 460)
        near_next[3:2] = 2'b11;
      if (step >= 700 && step < 760)
        far_next[5:4] = 2'b11;
      tick();
      near_stall = near_next;
      far_stall = far_next;
    end
    tick();
    near_stall = '0;
    far_stall = '0;
    cycles_wait(60);

    // short stalls on both ports of every staging pair, one starting at each slot, so that
    // every slot is at some time the first or the last of the few flits staged at a port
    for (int pair = 0; pair < 4; pair++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        wait_far_slot(2 * pair, slot, 300);
        near_stall[2 * pair +: 2] = 2'b11;
        far_stall[2 * ((pair + 2) % 4) +: 2] = 2'b11;
        cycles_wait(12);
        tick();
        near_stall = '0;
        far_stall = '0;
        cycles_wait(16);
      end
    end

    // and long ones, which fill the staging memories. Both ports of the pair then hold
    // more staged flits than the window below, and the read port must alternate between
    // them, so each collector gets some of the first flits after the release.
    for (int pair = 0; pair < 4; pair++) begin
      int given [2];
      tick();
      near_stall[2 * pair +: 2] = 2'b11;
      far_stall[2 * pair +: 2] = 2'b11;
      cycles_wait(80);
      tick();
      near_stall = '0;
      far_stall = '0;
      given = '{0, 0};
      for (int cycle = 0; cycle < 24; cycle++) begin
        tick();
        given[0] += int'(near_col_valid[2 * pair]);
        given[1] += int'(near_col_valid[2 * pair + 1]);
      end
      assert (given[0] >= 5 && given[1] >= 5)
        else fail($sformatf("collectors %0d and %0d got %0d and %0d flits in the 24 cycles after a joint release",
                            2 * pair, 2 * pair + 1, given[0], given[1]));
      cycles_wait(16);
    end
    cycles_wait(100);
    check_rate("after the stalls", 0.97);
  endtask

  task automatic run_errors();
    int expected_down;
    int expected_up;
    int unsigned base_down [8];
    int unsigned base_up [8];
    cycles_wait(200);

    // a marker that repeats two accepted flits on every lane: the repeats are dropped, and no
    // NACK follows, because no word was bad and no flit was lost
    for (int lane = 0; lane < LANES; lane++)
      base_down[lane] = near_nacks[lane];
    tick();
    rewind_request = ~rewind_request;
    cycles_wait(150);
    assert (far_rewind_done == rewind_request)
      else fail($sformatf("the far die made no rewind on lanes %b", far_rewind_done ^ rewind_request));
    for (int lane = 0; lane < LANES; lane++) begin
      assert (near_nacks[lane] == base_down[lane])
        else fail($sformatf("lane %0d sent %0d NACKs after a marker that only repeated flits", lane,
                            near_nacks[lane] - base_down[lane]));
    end

    // data wires
    inject_down(1, MATCH_DATA, 10);
    inject_up(2, MATCH_DATA, 70);
    wait_injected(1, 1'b0, 1, 200);
    wait_injected(2, 1'b1, 1, 200);
    cycles_wait(150);

    // valid and spare wires
    inject_down(3, MATCH_DATA, WIRE_VALID);
    inject_up(4, MATCH_DATA, WIRE_VALID);
    inject_down(6, MATCH_CREDIT, WIRE_SPARE);
    inject_up(7, MATCH_CREDIT, WIRE_SPARE);
    wait_injected(3, 1'b0, 1, 200);
    wait_injected(4, 1'b1, 1, 200);
    wait_injected(6, 1'b0, 1, 200);
    wait_injected(7, 1'b1, 1, 200);
    cycles_wait(150);

    // idle and control words: pause a source so that its lane sends idle words
    tick();
    near_enable[4] = 1'b0;
    far_enable[5] = 1'b0;
    cycles_wait(40);
    inject_down(4, MATCH_CONTROL, 20);
    inject_up(5, MATCH_CONTROL, WIRE_VALID);
    wait_injected(4, 1'b0, 1, 200);
    wait_injected(5, 1'b1, 1, 200);
    cycles_wait(20);
    tick();
    near_enable[4] = 1'b1;
    far_enable[5] = 1'b1;
    cycles_wait(150);

    // a corrupted NACK in each direction
    inject_down(5, MATCH_DATA, 33);
    inject_up(5, MATCH_NACK, 60);
    inject_up(6, MATCH_DATA, 2);
    inject_down(6, MATCH_NACK, 61);
    wait_injected(5, 1'b1, 2, 300);
    wait_injected(6, 1'b0, 2, 300);
    cycles_wait(200);

    // a lost NACK on every lane, first from the near die and then from the far die,
    // so that each receiver must repeat its NACK
    for (int direction = 0; direction < 2; direction++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        base_down[lane] = down_injected[lane];
        base_up[lane] = up_injected[lane];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (direction == 0) begin
          inject_up(lane, MATCH_DATA, 3 + 9 * lane);
          inject_down(lane, MATCH_NACK, 52 + lane);
        end else begin
          inject_down(lane, MATCH_DATA, 7 + 9 * lane);
          inject_up(lane, MATCH_NACK, 61 - lane);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        wait_injected(lane, 1'b0, int'(base_down[lane]) + 1, 300);
        wait_injected(lane, 1'b1, int'(base_up[lane]) + 1, 300);
      end
      cycles_wait(150);
      check_rate(direction == 0 ? "after the lost NACKs of the near die" : "after the lost NACKs of the far die", 0.97);
    end

    // a corrupted marker in each direction
    inject_down(7, MATCH_DATA, 44);
    inject_down(7, MATCH_MARKER, 65);
    inject_up(1, MATCH_DATA, 45);
    inject_up(1, MATCH_MARKER, 66);
    wait_injected(7, 1'b0, 2, 300);
    wait_injected(1, 1'b1, 2, 300);
    cycles_wait(200);

    // two errors close together, in one direction and in both
    inject_down(2, MATCH_DATA, 5);
    inject_up(2, MATCH_DATA, 6);
    cycles_wait(3);
    inject_down(2, MATCH_DATA, 7);
    inject_up(0, MATCH_DATA, 8);
    cycles_wait(2);
    inject_up(0, MATCH_ANY, 9);
    wait_injected(2, 1'b0, 2, 300);
    wait_injected(2, 1'b1, 2, 300);
    wait_injected(0, 1'b1, 2, 300);
    cycles_wait(300);

    // credit bits lost in bad words on lane 3, which only the P of the marker after each error restores
    for (int step = 0; step < 3; step++) begin
      base_up[3] = up_injected[3];
      inject_up(3, MATCH_CREDIT, 12 + 20 * step);
      wait_injected(3, 1'b1, int'(base_up[3]) + 1, 300);
      cycles_wait(120);
    end
    check_lane_rates("after lost credit bits", 0.97);
    check_far_fill(3);

    expected_down = 0;
    for (int lane = 0; lane < LANES; lane++)
      expected_down = expected_down + int'(down_injected[lane]);
    assert (int'(far_bad_words) == expected_down)
      else fail($sformatf("the far die saw %0d bad words, %0d were injected", far_bad_words, expected_down));
    check_rate("after the errors", 0.97);
  endtask

  task automatic run_lane_down();
    int order [5] = '{5, 4, 3, 2, 1};
    int unsigned dropped_base;
    int unsigned moved_base;
    cycles_wait(200);

    // lane 0 down in full traffic and back up once its flits have moved to lane 1. the near die
    // must set W and S of lane 0 to the LANE_DOWN count after the resend, or it sends them again
    // on lane 0 when it comes up.
    dropped_base = far_dropped_down[0];
    moved_base = far_moved_in[0];
    far_command(CONFIG_LANE_DOWN, 0, 7'd0);
    wait_lane_down(0, 1500);
    assert (far_dropped_down[0] != dropped_base)
      else fail("lane 0 went down with no flit of the near die in flight");
    wait_moved(0, dropped_base, moved_base, 1500);
    cycles_wait(40);
    far_command(CONFIG_LANE_UP, 0, 7'd0);
    wait_lane_up(0, 1500);
    cycles_wait(200);

    // REPAIR and LANE_UP for a lane that is up are ignored
    for (int lane = 0; lane < LANES; lane++) begin
      far_raw_command(CONFIG_REPAIR, lane, 7'(random_below(89)));
      cycles_wait(40);
      far_raw_command(CONFIG_LANE_UP, lane, REPAIR_NONE);
      cycles_wait(40);
    end
    cycles_wait(100);

    // lanes 5 to 1 down from the top, so that each moved source joins lane 6
    for (int step = 0; step < 5; step++) begin
      dropped_base = far_dropped_down[order[step]];
      moved_base = far_moved_in[order[step]];
      far_command(CONFIG_LANE_DOWN, order[step], 7'd0);
      wait_lane_down(order[step], 1500);
      wait_moved(order[step], dropped_base, moved_base, 1500);
      cycles_wait(60);
    end
    cycles_wait(200);

    // and up again from the bottom
    for (int step = 4; step >= 0; step--) begin
      far_command(CONFIG_LANE_UP, order[step], 7'd0);
      wait_lane_up(order[step], 1500);
      cycles_wait(60);
    end
    wait_links(1500);
    cycles_wait(100);
    check_rate("after lanes 1 to 5 went down and up", 0.97);
  endtask

  // the lane that takes a moved source: the next lane above it that is up
  function automatic int host_lane(input int lane, input logic [7:0] down);
    for (int step = 1; step < LANES; step++) begin
      if (!down[(lane + step) % LANES])
        return (lane + step) % LANES;
    end
    return lane;
  endfunction

  task automatic shared_lane_down(input int lane);
    int unsigned dropped_base;
    int unsigned moved_base;
    dropped_base = far_dropped_down[lane];
    moved_base = far_moved_in[lane];
    far_command(CONFIG_LANE_DOWN, lane, 7'd0);
    wait_lane_down(lane, 1500);
    wait_moved(lane, dropped_base, moved_base, 1500);
    cycles_wait(60);
    tick();
    source_watch[lane] = 1'b1;
    port_watch[lane] = 1'b1;
  endtask

  task automatic shared_lane_up(input int lane);
    tick();
    source_watch[lane] = 1'b0;
    port_watch[lane] = 1'b0;
    far_command(CONFIG_LANE_UP, lane, 7'd0);
    wait_lane_up(lane, 1500);
    cycles_wait(60);
  endtask

  // rates of the moved sources and grants of the own sources over one window
  task automatic measure_moved(input string when, input logic [7:0] down);
    int unsigned start [2];
    int moved;
    int host;
    real near_rate;
    real far_rate;
    real near_sum;
    real far_sum;
    real granted;
    logic [7:0] hosts;
    for (int lane = 0; lane < LANES; lane++) begin
      near_taken[lane] = 0;
      near_granted[lane] = 0;
      near_given[lane] = 0;
      for (int direction = 0; direction < 2; direction++) begin
        link_own[direction][lane] = 0;
        link_moved[direction][lane] = 0;
      end
    end
    tick();
    start[0] = delivered_flits[0];
    start[1] = delivered_flits[1];
    sharing = 1'b1;
    cycles_wait(MOVED_WINDOW);
    sharing = 1'b0;
    $display("%s: payload %.1f Gb/s near to far, %.1f Gb/s far to near", when,
             gbps(real'(delivered_flits[0] - start[0]) / real'(MOVED_WINDOW)),
             gbps(real'(delivered_flits[1] - start[1]) / real'(MOVED_WINDOW)));

    moved = $countones(down);
    hosts = '0;
    near_sum = 0.0;
    far_sum = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (down[lane]) begin
        host = host_lane(lane, down);
        hosts[host] = 1'b1;
        near_rate = real'(near_taken[lane]) / real'(MOVED_WINDOW);
        far_rate = real'(near_given[lane]) / real'(MOVED_WINDOW);
        near_sum = near_sum + near_rate;
        far_sum = far_sum + far_rate;
        $display("%s: source %0d on lane %0d, %.3f flits a cycle (%.1f Gb/s) near to far, %.3f (%.1f Gb/s) far to near",
                 when, lane, host, near_rate, gbps(near_rate), far_rate, gbps(far_rate));
        assert (near_rate <= MOVED_SHARE + RATE_TOLERANCE)
          else fail($sformatf("%s: moved source %0d took %.3f flits a cycle, more than one in four", when, lane, near_rate));
        assert (moved > 1 || near_rate >= MOVED_SHARE - RATE_TOLERANCE)
          else fail($sformatf("%s: moved source %0d alone took %.3f flits a cycle, less than one in four", when, lane, near_rate));
        assert (moved > 1 || far_rate >= FAR_MOVED_SHARE - RATE_TOLERANCE)
          else fail($sformatf("%s: moved far source %0d alone gave %.3f flits a cycle, less than the far die sent", when, lane, far_rate));
      end
    end
    $display("%s: moved sources together %.3f flits a cycle near to far, %.3f far to near", when, near_sum, far_sum);
    assert (near_sum <= 1.0 && far_sum <= 1.0)
      else fail($sformatf("%s: moved sources took %.3f and %.3f flits a cycle, more than the detour's one", when, near_sum, far_sum));

    for (int lane = 0; lane < LANES; lane++) begin
      if (!down[lane]) begin
        granted = real'(near_granted[lane]) / real'(MOVED_WINDOW);
        $display("%s: lane %0d own source granted in %.3f of cycles, near to far %0d own and %0d moved flits, far to near %0d and %0d",
                 when, lane, granted, link_own[0][lane], link_moved[0][lane], link_own[1][lane], link_moved[1][lane]);
        assert (granted >= (hosts[lane] ? 1.0 - MOVED_SHARE : 1.0) - RATE_TOLERANCE)
          else fail($sformatf("%s: own source %0d granted in %.3f of cycles", when, lane, granted));
        assert (hosts[lane] == (link_moved[0][lane] != 0))
          else fail($sformatf("%s: lane %0d carried %0d moved flits near to far", when, lane, link_moved[0][lane]));
      end
    end
  endtask

  task automatic run_lane_down_shared();
    cycles_wait(200);

    // one moved source, which keeps the detour to itself
    shared_lane_down(1);
    measure_moved("lane 1 down", 8'b0000_0010);

    // moved sources on lanes 2 and 5
    shared_lane_down(4);
    measure_moved("lanes 1 and 4 down", 8'b0001_0010);
    shared_lane_up(4);
    shared_lane_up(1);
    wait_links(1500);

    // and on lanes 2, 4 and 6
    shared_lane_down(1);
    shared_lane_down(3);
    shared_lane_down(5);
    measure_moved("lanes 1, 3 and 5 down", 8'b0010_1010);
    shared_lane_up(5);
    shared_lane_up(3);
    shared_lane_up(1);
    wait_links(1500);
    cycles_wait(100);
    check_rate("after lanes 1, 3 and 5 came up", 0.97);
    check_lane_rates("after lanes 1, 3 and 5 came up", 0.97);
  endtask

  // lane 2 down, so that lane 3 carries slices 2 and 3, and near collectors 2 and 3 stalled until
  // their staging memory is full. while it drains, lane 3 holds its flits, and the far die sends
  // past the skid depth. a flit that finds the skid buffer full must be taken as a bad word, and
  // none may be lost or written over.
  task automatic run_overrun();
    int unsigned dropped_base;
    int unsigned moved_base;
    int unsigned nacks_base;
    dropped_base = far_dropped_down[2];
    moved_base = far_moved_in[2];
    far_command(CONFIG_LANE_DOWN, 2, 7'd0);
    wait_lane_down(2, 1500);
    wait_moved(2, dropped_base, moved_base, 1500);
    cycles_wait(60);

    nacks_base = near_nacks[3];
    tick();
    far_overrun = 8'hff;
    for (int round = 0; round < 3; round++) begin
      tick();
      near_stall[3:2] = 2'b11;
      cycles_wait(100);
      tick();
      near_stall = '0;
      cycles_wait(150);
    end
    tick();
    far_overrun = '0;
    $display("far die past its credits on lane 3: %0d NACKs", near_nacks[3] - nacks_base);
    assert (near_nacks[3] != nacks_base)
      else fail("lane 3 sent no NACK while the far die overran its skid buffer");

    far_command(CONFIG_LANE_UP, 2, 7'd0);
    wait_lane_up(2, 1500);
    cycles_wait(100);
  endtask

  task automatic repair_lane(input int lane, input logic [6:0] position);
    far_command(CONFIG_LANE_DOWN, lane, 7'd0);
    wait_lane_down(lane, 1500);
    cycles_wait(40);
    far_command(CONFIG_REPAIR, lane, position);
    cycles_wait(40);
    far_command(CONFIG_LANE_UP, lane, 7'd0);
    repaired_lanes[lane] = 1'b1;
    wait_links(1500);

    // the failed wire is held high in both directions to show that nothing uses it
    tick();
    down_stuck[lane] = 8'(position);
    up_stuck[lane] = 8'(position);
  endtask

  task automatic run_repair();
    real rate_down;
    real rate_up;
    int lanes [7] = '{0, 4, 1, 7, 2, 6, 3};
    logic [6:0] positions [7] = '{7'd0, 7'd63, 7'd88, 7'd1, 7'd87, 7'd20, 7'd0};
    cycles_wait(200);
    positions[6] = 7'(random_below(89));
    repair_lane(5, 7'd41);
    cycles_wait(200);
    lane_flits_down[5] = 0;
    lane_flits_up[5] = 0;
    measuring = 1'b1;
    cycles_wait(600);
    measuring = 1'b0;
    rate_down = real'(lane_flits_down[5]) / 600.0;
    rate_up = real'(lane_flits_up[5]) / 600.0;
    $display("repaired lane 5: %.3f flits a cycle near to far, %.3f far to near", rate_down, rate_up);
    assert (rate_down >= 0.62 && rate_down <= 0.70 && rate_up >= 0.62 && rate_up <= 0.70)
      else fail($sformatf("repaired lane rate %.3f and %.3f, expected two thirds", rate_down, rate_up));

    // traffic in one direction only, so that the lane that receives must send CREDIT words on its own
    for (int direction = 0; direction < 2; direction++) begin
      tick();
      near_enable[5] = direction == 1;
      far_enable[5] = direction == 0;
      cycles_wait(100);
      lane_flits_down[5] = 0;
      lane_flits_up[5] = 0;
      measuring = 1'b1;
      cycles_wait(400);
      measuring = 1'b0;
      rate_down = real'(lane_flits_down[5]) / 400.0;
      rate_up = real'(lane_flits_up[5]) / 400.0;
      $display("repaired lane 5, one direction: %.3f flits a cycle near to far, %.3f far to near", rate_down, rate_up);
      assert ((direction == 0 ? rate_up : rate_down) >= 0.9)
        else fail("repaired lane 5 below 0.9 flits a cycle with traffic in one direction");
    end
    tick();
    near_enable[5] = 1'b1;
    far_enable[5] = 1'b1;

    // every other lane, with the failed wire at both ends of the shift and between
    for (int step = 0; step < 7; step++) begin
      repair_lane(lanes[step], positions[step]);
      cycles_wait(150);
    end
  endtask

  // words of the near die sent at no repair position, while a lane waits for its LANE_UP. a control
  // word shifted at a repair position can still have a good CRC at no repair, so a word of an
  // unknown type or an INIT of another lane counts as shifted as well.
  logic [7:0] unshifted_watch;
  int unsigned shifted_words [8];
  int unsigned watched_inits [8];

  initial begin
    unshifted_watch = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      shifted_words[lane] = 0;
      watched_inits[lane] = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : position_watches
    always @(posedge clk_tx[lane]) begin
      if (unshifted_watch[lane]) begin
        if (!word_good(down_in[lane], REPAIR_NONE) || !down_in[lane][WIRE_VALID]
            && (down_in[lane][71:68] > WORD_CONFIG || down_in[lane][71:68] == WORD_INIT && int'(down_in[lane][43:41]) != lane))
          shifted_words[lane] = shifted_words[lane] + 1;
        else if (!down_in[lane][WIRE_VALID] && down_in[lane][71:68] == WORD_INIT)
          watched_inits[lane] = watched_inits[lane] + 1;
      end
    end
  end

  // the near die's reply leaves on the shared lane, so the down lane is down at the near die by then
  task automatic wait_near_reply(input int unsigned config_base, input int limit);
    int waited;
    waited = 0;
    while (near_config_count() == config_base) begin
      tick();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("no LANE_DOWN reply from the near die within %0d cycles", limit));
        break;
      end
    end
  endtask

  // lane 0 down in traffic, and from its reply on every far word of lane 0 is bad (wire 2 held
  // high). a down lane ignores every word it receives, so the near die must send no NACK on it.
  // far collector 1 is stalled, so that the resend of lane 0 onto lane 1 keeps the lane's gate
  // open for the whole window.
  task automatic run_down_bad_words();
    int unsigned config_base;
    int unsigned nack_base;
    int unsigned dropped_base;
    int unsigned moved_base;
    cycles_wait(200);
    dropped_base = far_dropped_down[0];
    moved_base = far_moved_in[0];
    config_base = near_config_count();
    far_command(CONFIG_LANE_DOWN, 0, 7'd0);
    cycles_wait(4);
    far_stall[1] = 1'b1;
    wait_near_reply(config_base, 1500);
    up_stuck[0] = 8'd2;
    nack_base = near_nacks[0];
    cycles_wait(300);
    assert (far_dropped_down[0] - dropped_base > far_moved_in[0] - moved_base)
      else fail("the resend of lane 0 ended while far collector 1 was stalled");
    tick();
    far_stall[1] = 1'b0;
    wait_moved(0, dropped_base, moved_base, 1500);
    cycles_wait(100);
    assert (near_nacks[0] == nack_base)
      else fail($sformatf("lane 0: %0d NACKs sent while the lane was down", near_nacks[0] - nack_base));

    // the wire is mended before LANE_UP, and the lane must come up with nothing left of the errors
    tick();
    up_stuck[0] = 8'hff;
    far_command(CONFIG_LANE_UP, 0, 7'd0);
    wait_lane_up(0, 1500);
    wait_links(1500);
    cycles_wait(200);
  endtask

  // lane 1 down with far wire 3 failed, and REPAIR with position 3 right after the reply. a receive
  // reset makes the down lane send INIT words. until LANE_UP every word of the near die must be
  // sent without the shift, and from LANE_UP both ends use position 3.
  task automatic run_repair_at_lane_up();
    int unsigned config_base;
    int unsigned dropped_base;
    int unsigned moved_base;
    cycles_wait(200);
    dropped_base = far_dropped_down[1];
    moved_base = far_moved_in[1];
    config_base = near_config_count();
    far_command(CONFIG_LANE_DOWN, 1, 7'd0);
    cycles_wait(4);
    far_stall[2] = 1'b1;
    wait_near_reply(config_base, 1500);
    up_stuck[1] = 8'd3;
    wait_lane_down(1, 1500);
    unshifted_watch[1] = 1'b1;
    far_command(CONFIG_REPAIR, 1, 7'd3);
    cycles_wait(60);
    pulse_rx_reset(1, 8);
    cycles_wait(200);
    assert (far_dropped_down[1] - dropped_base > far_moved_in[1] - moved_base)
      else fail("the resend of lane 1 ended while far collector 2 was stalled");
    tick();
    far_stall[2] = 1'b0;
    wait_moved(1, dropped_base, moved_base, 1500);
    cycles_wait(40);
    unshifted_watch[1] = 1'b0;
    assert (shifted_words[1] == 0)
      else fail($sformatf("lane 1: %0d words sent at a repair position before LANE_UP", shifted_words[1]));
    assert (watched_inits[1] != 0)
      else fail("lane 1 sent no INIT at no repair position between its receive reset and LANE_UP");

    // the lane comes up only if both ends take position 3 from LANE_UP
    far_command(CONFIG_LANE_UP, 1, 7'd0);
    repaired_lanes[1] = 1'b1;
    wait_links(1500);
    tick();
    down_stuck[1] = 8'd3;
    cycles_wait(300);
    check_lane_rates("repaired at LANE_UP", 0.5);

    // the later repairs start from a lane with no failed wire
    tick();
    down_stuck[1] = 8'hff;
    up_stuck[1] = 8'hff;
    cycles_wait(100);
  endtask

  task automatic access_after_reset();
    @(posedge rst_core_n);
    tick();
    #(0.1 * period_ns);
    assert (near_src_valid != '0)
      else fail("no transfer offered in the first cycle after the reset");
  endtask

  task automatic run_reset_core();
    cycles_wait(300);
    fork
      near_core_reset(20);
      access_after_reset();
    join
    recover_core_reset(1500);
    cycles_wait(300);
    run_far_resets();
    run_reset_idle();
  endtask

  // the transmit clocks' edges wander by 1 ps an edge between 4 ps before and 3 ps after the core
  // clock's edges, never on them, while wander_on is set. lane l starts at its own point of the
  // 12-edge pattern.
  localparam int WANDER_STEPS = 12;
  localparam int WANDER_PS [WANDER_STEPS] = '{-4, -3, -2, -1, 1, 2, 3, 2, 1, -1, -2, -3};
  logic        wander_on = 1'b0;
  realtime     last_core_edge = 0.0;
  // a core reset's idle window on the transmit pins: words at clk_tx edges after idle_from
  logic        idle_watch = 1'b0;
  realtime     idle_from = 0.0;
  int unsigned idle_words [8];
  int unsigned idle_flits [8];

  always @(posedge clk_core)
    last_core_edge = $realtime;

  for (genvar lane = 0; lane < LANES; lane++) begin : tx_wander
    int step = (5 * lane) % WANDER_STEPS;
    int offset_ps;
    always @(posedge clk_tx[lane]) begin
      if (wander_on) begin
        offset_ps = $rtoi(($realtime - last_core_edge) * 1000.0 + 0.5);
        if (2 * offset_ps > $rtoi(period_ns * 1000.0 + 0.5))
          offset_ps = offset_ps - $rtoi(period_ns * 1000.0 + 0.5);
        step = (step + 1) % WANDER_STEPS;
        tx_adjust_ns[lane] = real'(WANDER_PS[step] - offset_ps) / 1000.0;
      end
    end

    always @(posedge clk_tx[lane]) begin
      if (idle_watch && $realtime > idle_from && down_in[lane] != '0) begin
        idle_words[lane] = idle_words[lane] + 1;
        if (down_in[lane][WIRE_VALID])
          idle_flits[lane] = idle_flits[lane] + 1;
      end
    end
  end

  // a core reset with every lane busy. the synchronized reset asserts at the second core edge E
  // after rst_core_n falls, and every word at a lane's transmit pins at a clk_tx edge after core
  // edge E+6 is idle until rst_core_n rises (specification, Clocks, resets and modes).
  task automatic reset_idle_check(input int length_cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      idle_words[lane] = 0;
      idle_flits[lane] = 0;
    end
    tick();
    #(0.2 * period_ns);
    fork
      core_reset_pulse(length_cycles);
      begin
        // core edges E-1, E, ..., E+6
        repeat (8) @(posedge clk_core);
        idle_from = $realtime;
        idle_watch = 1'b1;
        @(posedge rst_core_n);
        idle_watch = 1'b0;
      end
    join
    for (int lane = 0; lane < LANES; lane++) begin
      assert (idle_words[lane] == 0)
        else fail($sformatf("lane %0d sent %0d words other than idle, %0d of them data flits, after core edge E+6 of a %0d-cycle core reset",
                            lane, idle_words[lane], idle_flits[lane], length_cycles));
    end
  endtask

  task automatic run_reset_idle();
    wander_on = 1'b1;
    cycles_wait(40);
    for (int trial = 0; trial < 6; trial++) begin
      cycles_wait(100 + random_below(12));
      reset_idle_check(16 + random_below(9));
      recover_core_reset(1500);
    end
    wander_on = 1'b0;
    cycles_wait(40);
  endtask

  task automatic far_core_reset(input int length_cycles);
    tick();
    far_rst_core_n = 1'b0;
    cycles_wait(length_cycles);
    far_rst_core_n = 1'b1;
  endtask

  // two core resets of the far die, with lane 2 alone up between them. the other lanes are held
  // in their receive resets from the first INIT of the first reset until after the second, while
  // their initialization still carries the first reset's abandon, so the notice of the second
  // reset comes from lane 2. the flits that lane 2 gave between the resets must not count for
  // the next use of their slots.
  task automatic run_far_resets();
    int unsigned inits_base [8];
    int unsigned delivered_base;
    logic [7:0] held;
    int waited;

    // the near die's flits in flight are lost with the far die's state
    tick();
    near_enable = '0;
    cycles_wait(4);
    for (int lane = 0; lane < LANES; lane++)
      inits_base[lane] = far_inits[lane];
    far_core_reset(16);
    held = '0;
    waited = 0;
    while (held != 8'b1111_1011 && waited <= 500) begin
      tick();
      waited = waited + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != 2 && !held[lane] && far_inits[lane] != inits_base[lane]) begin
          held[lane] = 1'b1;
          rst_rx_n[lane] = 1'b0;
        end
      end
    end
    assert (held == 8'b1111_1011)
      else fail($sformatf("no INIT from the far die after its core reset on lanes %b", ~held & 8'b1111_1011));
    wait_lane_up(2, 1500);
    assert (far_link_up == 8'b0000_0100)
      else fail($sformatf("lanes %b came up between the far die's core resets", far_link_up));
    purge_request = purge_request + 8'd1;

    // far slices 2 only, since the other far sources wait for their lanes
    delivered_base = delivered_flits[1];
    cycles_wait(150);
    assert (delivered_flits[1] != delivered_base)
      else fail("lane 2 gave no flit between the far die's core resets");

    fork
      far_core_reset(16);
      begin
        tick();
        pulse_tx_reset(2, 8);
      end
    join
    cycles_wait(60);
    for (int lane = 0; lane < LANES; lane++)
      rst_rx_n[lane] = 1'b1;
    wait_links(1500);
    purge_request = purge_request + 8'd1;
    near_enable = 8'hff;
    cycles_wait(400);
    run_far_reset_late_abandon();
  endtask

  // a far core reset in which lane 5 loses any INIT of the near die with ack set and up clear,
  // so that the near lane comes up first and is up when the far die's INIT with up and abandon set
  // arrives. that INIT belongs to the same initialization. it must not start a second hold, which
  // would restart every lane, nor leave the lane's entries abandoned, which would drop them from
  // the resend of a later lane down.
  task automatic run_far_reset_late_abandon();
    int unsigned dropped_base;
    int unsigned moved_base;
    int unsigned near_base;
    int unsigned far_base;
    int waited;
    tick();
    near_enable = '0;
    cycles_wait(4);
    down_match[5] = MATCH_ACK_INIT;
    down_wire[5] = 7'd33;
    down_request[5] = down_request[5] + 8'd8;
    near_base = near_up_inits[5];
    far_base = far_up_inits[5];
    far_core_reset(16);
    waited = 0;
    while (near_up_inits[5] == near_base && waited <= 1500) begin
      tick();
      waited = waited + 1;
    end
    assert (near_up_inits[5] != near_base)
      else fail("lane 5 sent no INIT with up set after the far core reset");
    assert (far_up_inits[5] == far_base)
      else fail("lane 5: the far die came up first, so the near lane was not up at its INIT with up set");
    down_request[5] = 8'(down_injected[5]);
    wait_links(1500);
    purge_request = purge_request + 8'd1;
    near_enable = 8'hff;

    tick();
    reinitialized = '0;
    cycles_wait(300);
    assert (reinitialized == '0)
      else fail($sformatf("lanes %b initialized again after every lane had come up from the far core reset", reinitialized));

    dropped_base = far_dropped_down[5];
    moved_base = far_moved_in[5];
    far_command(CONFIG_LANE_DOWN, 5, 7'd0);
    wait_lane_down(5, 1500);
    assert (far_dropped_down[5] != dropped_base)
      else fail("lane 5 went down with no flit of the near die in flight");
    wait_moved(5, dropped_base, moved_base, 1500);
    cycles_wait(40);
    far_command(CONFIG_LANE_UP, 5, 7'd0);
    wait_lane_up(5, 1500);
    cycles_wait(200);
    run_far_reset_held_lane();
  endtask

  // a far core reset while near lane 6 is held in its receive reset, until the other lanes are up and
  // have given slices of new slots. the far die's INIT with abandon set then reaches lane 6 late, and it
  // must not clear those slices, or their slots never wake.
  task automatic run_far_reset_held_lane();
    int unsigned delivered_base;
    int waited;
    tick();
    near_enable = '0;
    cycles_wait(4);
    rst_rx_n[6] = 1'b0;
    far_core_reset(16);
    waited = 0;
    while (far_link_up != 8'b1011_1111 && waited <= 1500) begin
      tick();
      waited = waited + 1;
    end
    assert (far_link_up == 8'b1011_1111)
      else fail($sformatf("lanes %b up after the far core reset with lane 6 held", far_link_up));
    purge_request = purge_request + 8'd1;
    delivered_base = delivered_flits[1];
    cycles_wait(200);
    assert (delivered_flits[1] != delivered_base)
      else fail("no far flit arrived while lane 6 was held in its receive reset");
    rst_rx_n[6] = 1'b1;
    wait_links(1500);
    near_enable = 8'hff;
    drain(2000);
    start_traffic();
    cycles_wait(200);
    run_far_reset_after_core();
  endtask

  // a core reset of the near die after which lane 2 alone comes up, the other near lanes being held
  // in their receive resets. lane 2 is then held in its own receive reset across a core reset of the
  // far die, while the other lanes take the far die's notice on entries that the near reset abandoned
  // and come up. lane 2's notice comes last. it must not clear the slices of new slots that the other
  // lanes gave, and the slices that lane 2 gave before the far reset must not count for new slots.
  task automatic run_far_reset_after_core();
    int unsigned delivered_base;
    int waited;
    cycles_wait(300);
    near_enable = '0;
    cycles_wait(4);
    rst_rx_n = 8'b0000_0100;
    near_core_reset(20);
    waited = 0;
    while (!(reinitialized[2] && far_link_up[2] && far_lane_active[2]) && waited <= 1500) begin
      tick();
      waited = waited + 1;
    end
    assert (reinitialized[2] && far_link_up[2])
      else fail("lane 2 not up again after the near core reset");
    cycles_wait(8);
    purge_request = purge_request + 8'd1;
    far_enable = 8'hff;
    delivered_base = delivered_flits[1];
    cycles_wait(150);
    assert (delivered_flits[1] != delivered_base)
      else fail("lane 2 gave no flit between the core resets");

    rst_rx_n[2] = 1'b0;
    far_core_reset(16);
    cycles_wait(60);
    rst_rx_n = 8'b1111_1011;
    waited = 0;
    while (far_link_up != 8'b1111_1011 && waited <= 1500) begin
      tick();
      waited = waited + 1;
    end
    assert (far_link_up == 8'b1111_1011)
      else fail($sformatf("lanes %b up after the far core reset with lane 2 held", far_link_up));
    purge_request = purge_request + 8'd1;
    delivered_base = delivered_flits[1];
    cycles_wait(200);
    assert (delivered_flits[1] != delivered_base)
      else fail("no far flit arrived while lane 2 was held in its receive reset");
    rst_rx_n[2] = 1'b1;
    wait_links(1500);
    near_enable = 8'hff;
    drain(2000);
    start_traffic();
    cycles_wait(200);
  endtask

  task automatic run_reset_tx();
    int unsigned dropped_base;
    int unsigned moved_base;
    int unsigned markers_base;
    int unsigned checked_base;
    int waited;
    cycles_wait(300);
    pulse_tx_reset(3, 10);
    cycles_wait(200);
    pulse_tx_reset(6, 10);
    cycles_wait(300);

    // the far die takes lane 4 down as the near die's transmit reset starts its initialization, so
    // the LANE_DOWN reaches a lane that is initializing. it must still be marked down and answered.
    dropped_base = far_dropped_down[4];
    moved_base = far_moved_in[4];
    fork
      pulse_tx_reset(4, 10);
      far_command(CONFIG_LANE_DOWN, 4, 7'd0);
    join
    wait_lane_down(4, 1500);
    wait_moved(4, dropped_base, moved_base, 1500);
    cycles_wait(40);
    far_command(CONFIG_LANE_UP, 4, 7'd0);
    wait_lane_up(4, 1500);
    cycles_wait(200);

    // a transmit reset of lane 2 whose INIT with up set is lost until the near die has rewound,
    // so that the far die, still initializing, asks for that INIT again after a MARKER
    tick();
    markers_base = near_markers[2];
    checked_base = near_starts_checked[2];
    down_match[2] = MATCH_UP_INIT;
    down_wire[2] = 7'd30;
    down_request[2] = down_request[2] + 8'd8;
    reinitialized[2] = 1'b0;
    pulse_tx_reset(2, 8);
    waited = 0;
    while (near_markers[2] == markers_base && waited <= 1500) begin
      tick();
      waited = waited + 1;
    end
    assert (near_markers[2] != markers_base)
      else fail("lane 2 sent no MARKER while its INIT with up set was lost");
    down_request[2] = 8'(down_injected[2]);
    wait_reinit(2, 1500);
    assert (near_starts_checked[2] != checked_base)
      else fail("lane 2 sent no INIT with up set again after its MARKER");
    cycles_wait(200);
  endtask

  // words on a near lane other than the all-zero idle word, and the data flits among them
  task automatic count_lane_words(input int lane, input int length_cycles, output int unsigned words,
                                  output int unsigned flits);
    words = 0;
    flits = 0;
    repeat (length_cycles) begin
      @(posedge clk_tx[lane]);
      if (down_in[lane] != '0)
        words = words + 1;
      if (down_in[lane][WIRE_VALID])
        flits = flits + 1;
    end
  endtask

  // the count of the near die's reply to a LANE_DOWN for a lane, taken from the lane that carries it
  task automatic wait_down_reply(input int host, input int lane, input int limit, output logic [7:0] count);
    int waited;
    waited = 0;
    count = '0;
    while (waited <= limit) begin
      @(posedge clk_tx[host]);
      waited = waited + 1;
      if (carries_config(down_in[host]) && down_in[host][50:48] == CONFIG_DOWN_REPLY
          && int'(down_in[host][47:45]) == lane) begin
        count = down_in[host][44:37];
        break;
      end
    end
    assert (waited <= limit)
      else fail($sformatf("no reply to the LANE_DOWN of lane %0d on lane %0d within %0d cycles", lane, host, limit));
  endtask

  // the P of the next INIT that a near lane sends
  task automatic wait_near_init(input int lane, input int limit, output logic [7:0] popped);
    int waited;
    waited = 0;
    popped = '0;
    while (waited <= limit) begin
      @(posedge clk_tx[lane]);
      waited = waited + 1;
      if (word_good(down_in[lane], REPAIR_NONE) && !down_in[lane][WIRE_VALID] && down_in[lane][71:68] == WORD_INIT) begin
        popped = down_in[lane][67:60];
        break;
      end
    end
    assert (waited <= limit)
      else fail($sformatf("lane %0d sent no INIT within %0d cycles of LANE_UP", lane, limit));
  endtask

  // a transmit reset of lane 3 and then a receive reset of lane 5, each at 12 cycles while the far
  // die holds the lane down and its gate is closed, and 300 cycles before LANE_UP. the staging
  // FIFO of lane 3 still holds words from before the lane went down, and none may go out again:
  // the lane sends only idle words until LANE_UP. lane 5 must pop nothing until LANE_UP, so its
  // first INIT after it carries the P of its reply to LANE_DOWN.
  task automatic run_reset_down_lane();
    int unsigned dropped_base;
    int unsigned moved_base;
    int unsigned words;
    int unsigned flits;
    logic [7:0] reply_count;
    logic [7:0] popped;
    cycles_wait(200);

    dropped_base = far_dropped_down[3];
    moved_base = far_moved_in[3];
    far_command(CONFIG_LANE_DOWN, 3, 7'd0);
    wait_lane_down(3, 1500);
    wait_moved(3, dropped_base, moved_base, 1500);
    cycles_wait(150);
    count_lane_words(3, 50, words, flits);
    assert (words == 0)
      else fail($sformatf("lane 3 sent %0d words other than idle while down with its gate closed", words));
    fork
      pulse_tx_reset(3, 12);
      count_lane_words(3, 312, words, flits);
    join
    assert (words == 0)
      else fail($sformatf("lane 3 sent %0d words other than idle, %0d of them data flits, in the 300 cycles after its transmit reset while down",
                          words, flits));
    far_command(CONFIG_LANE_UP, 3, 7'd0);
    wait_lane_up(3, 1500);
    cycles_wait(200);

    dropped_base = far_dropped_down[5];
    moved_base = far_moved_in[5];
    fork
      far_command(CONFIG_LANE_DOWN, 5, 7'd0);
      wait_down_reply(6, 5, 1500, reply_count);
    join
    wait_lane_down(5, 1500);
    wait_moved(5, dropped_base, moved_base, 1500);
    cycles_wait(150);
    pulse_rx_reset(5, 12);
    cycles_wait(300);
    fork
      far_command(CONFIG_LANE_UP, 5, 7'd0);
      wait_near_init(5, 1500, popped);
    join
    assert (popped == reply_count)
      else fail($sformatf("lane 5 came back with P %0d after its receive reset while down, but replied to LANE_DOWN with %0d",
                          popped, reply_count));
    wait_lane_up(5, 1500);
    cycles_wait(100);
    check_lane_rates("after lanes 3 and 5 were reset while down", 0.97);
  endtask

  // a reset of one far lane alone, transmit or receive side, in traffic. every near lane is up,
  // so the far die's first INIT with ack clear restarts the lane.
  task automatic far_lane_reset(input int lane, input logic transmit);
    int unsigned answered_base;
    int waited;
    tick();
    answered_base = restarts_answered[lane];
    restart_watch[lane] = 1'b1;
    reinitialized[lane] = 1'b0;
    if (transmit)
      far_rst_tx_n[lane] = 1'b0;
    else
      far_rst_rx_n[lane] = 1'b0;
    cycles_wait(8);
    far_rst_tx_n[lane] = 1'b1;
    far_rst_rx_n[lane] = 1'b1;
    waited = 0;
    while (restarts_answered[lane] == answered_base && waited <= 500) begin
      tick();
      waited = waited + 1;
    end
    assert (restarts_answered[lane] != answered_base)
      else fail($sformatf("lane %0d: no INIT from the near die after the far die restarted the lane", lane));
    restart_watch[lane] = 1'b0;
    wait_reinit(lane, 1500);
  endtask

  task automatic run_reset_rx();
    int unsigned starts_base;
    cycles_wait(300);
    starts_base = near_clear_up_starts[5];
    pulse_rx_reset(5, 10);
    cycles_wait(200);
    assert (near_clear_up_starts[5] != starts_base)
      else fail("lane 5 sent no INIT with up clear whose start count was checked after its receive reset");
    pulse_rx_reset(1, 10);
    cycles_wait(300);
    far_lane_reset(3, 1'b1);
    cycles_wait(200);
    far_lane_reset(6, 1'b0);
    cycles_wait(300);
  endtask

  task automatic wait_transfer(input int source);
    tick();
    while (!(near_src_valid[source] && near_src_ready[source]))
      tick();
  endtask

  task automatic wait_arrival(input int lane);
    @(posedge clk_rx[lane]);
    while (!rx_valid[lane])
      @(posedge clk_rx[lane]);
  endtask

  task automatic run_reset_min();
    int lane;
    logic [7:0] pattern;

    // random start state
    for (int step = 0; step < 150 + random_below(150); step++) begin
      pattern = 8'(next_random());
      tick();
      near_enable = pattern | 8'h81;
      far_enable = ~pattern | 8'h18;
    end
    tick();
    near_enable = 8'hff;
    far_enable = 8'hff;

    // each alone at its minimum
    fork
      near_core_reset(16);
      access_after_reset();
    join
    recover_core_reset(1500);
    cycles_wait(100);
    lane = random_below(LANES);
    reinitialized[lane] = 1'b0;
    pulse_tx_reset(lane, 8);
    wait_reinit(lane, 1500);
    lane = random_below(LANES);
    reinitialized[lane] = 1'b0;
    pulse_rx_reset(lane, 8);
    wait_reinit(lane, 1500);

    // all together
    tick();
    #(0.2 * period_ns);
    fork
      core_reset_pulse(16);
      pulse_tx_reset(random_below(LANES), 8);
      pulse_rx_reset(random_below(LANES), 8);
      access_after_reset();
    join
    recover_core_reset(1500);
    cycles_wait(100);

    // assertion swept over the cycles in which a flit crosses the staging FIFO and the skid buffer
    for (int step = 0; step < 12; step++) begin
      lane = random_below(LANES);
      wait_transfer(lane);
      #((2.0 + 0.25 * step) * period_ns);
      reinitialized[lane] = 1'b0;
      pulse_tx_reset(lane, 8);
      wait_reinit(lane, 1500);
      lane = random_below(LANES);
      wait_arrival(lane);
      #((0.25 * step) * period_ns);
      reinitialized[lane] = 1'b0;
      pulse_rx_reset(lane, 8);
      wait_reinit(lane, 1500);
    end

    // a second reset while the INIT exchange of the first is under way
    for (int step = 0; step < 4; step++) begin
      lane = random_below(LANES);
      reinitialized[lane] = 1'b0;
      pulse_tx_reset(lane, 8);
      while (!reinitialized[lane])
        tick();
      cycles_wait(6 * step);
      reinitialized[lane] = 1'b0;
      pulse_rx_reset(lane, 8);
      wait_reinit(lane, 1500);
    end

    for (int step = 0; step < 4; step++) begin
      wait_transfer(random_below(LANES));
      #((0.5 + 0.75 * step) * period_ns);
      core_reset_pulse(16);
      recover_core_reset(1500);
      cycles_wait(40);
    end
    reset_during_abandon();
  endtask

  // a transmit reset of one lane after its first INIT that follows a core reset, before it comes up.
  // the new initialization must still carry the abandon notice.
  task automatic reset_during_abandon();
    int lane;
    int unsigned inits_base;
    int waited;
    lane = random_below(LANES);
    inits_base = near_abandon_inits[lane];
    near_core_reset(16);
    waited = 0;
    while (near_abandon_inits[lane] == inits_base && waited <= 500) begin
      tick();
      waited = waited + 1;
    end
    assert (near_abandon_due[lane] && near_abandon_inits[lane] != inits_base)
      else fail($sformatf("lane %0d: no INIT with abandon set before the lane came up", lane));
    pulse_tx_reset(lane, 8);
    inits_base = near_abandon_inits[lane];
    recover_core_reset(1500);
    assert (near_abandon_inits[lane] != inits_base)
      else fail($sformatf("lane %0d: no INIT after its transmit reset during the initialization", lane));
    cycles_wait(40);
  endtask

  task automatic run_reopen();
    cycles_wait(200);

    // lane 6 and then lane 5 down, so that source 5 moves past lane 6 to lane 7
    far_command(CONFIG_LANE_DOWN, 6, 7'd0);
    wait_lane_down(6, 1500);
    cycles_wait(60);
    far_command(CONFIG_LANE_DOWN, 5, 7'd0);
    wait_lane_down(5, 1500);
    cycles_wait(100);
    pulse_rx_reset(5, 8);
    cycles_wait(40);
    far_command(CONFIG_LANE_UP, 5, 7'd0);
    wait_lane_up(5, 1500);
    cycles_wait(60);
    far_command(CONFIG_LANE_UP, 6, 7'd0);
    wait_links(1500);
    cycles_wait(100);
    for (int lane = 5; lane <= 6; lane++) begin
      lane_flits_down[lane] = 0;
      lane_flits_up[lane] = 0;
    end
    measuring = 1'b1;
    check_rate("after reopening lanes 5 and 6", 0.97);
    measuring = 1'b0;
    for (int lane = 5; lane <= 6; lane++) begin
      assert (lane_flits_down[lane] > 350 && lane_flits_up[lane] > 350)
        else fail($sformatf("reopened lane %0d carried %0d and %0d flits in 400 cycles", lane, lane_flits_down[lane], lane_flits_up[lane]));
    end
  endtask

  // lane 2 down while far collector 3 is stalled, so that lane 3 runs out of credits and the near
  // die's resend of lane 2 onto lane 3 cannot finish. the far die finishes its own resend first and
  // sends LANE_UP, which the near die must ignore. a second LANE_UP after the resend opens the lane.
  task automatic run_early_lane_up();
    int unsigned dropped_base;
    int unsigned moved_base;
    cycles_wait(200);
    dropped_base = far_dropped_down[2];
    moved_base = far_moved_in[2];
    far_command(CONFIG_LANE_DOWN, 2, 7'd0);
    cycles_wait(4);
    far_stall[3] = 1'b1;
    wait_lane_down(2, 1500);
    assert (far_dropped_down[2] - dropped_base > far_moved_in[2] - moved_base)
      else fail("the resend of lane 2 was done before LANE_UP could be sent");
    far_command(CONFIG_LANE_UP, 2, 7'd0);
    cycles_wait(200);
    assert (!far_link_up[2])
      else fail("lane 2 came up again while the near die's resend onto lane 3 was still running");
    assert (far_dropped_down[2] - dropped_base > far_moved_in[2] - moved_base)
      else fail("the resend of lane 2 ended while far collector 3 was stalled");
    tick();
    far_stall[3] = 1'b0;
    wait_moved(2, dropped_base, moved_base, 1500);
    cycles_wait(40);
    far_raw_command(CONFIG_LANE_UP, 2, REPAIR_NONE);
    wait_lane_up(2, 1500);
    wait_links(1500);
    cycles_wait(200);
  endtask

  function automatic int unsigned near_config_count();
    int unsigned count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count = count + near_configs[lane];
    return count;
  endfunction

  // lane 2 down and up three times while lane 3 carries its CONFIG words. each time one word is
  // lost to a receive reset of lane 3: the far die's LANE_DOWN, the near die's reply, and the far
  // die's LANE_UP. the lane must still go down and come up, with every slot delivered. a late
  // LANE_DOWN of the last episode then reaches the near die after LANE_UP and must change nothing.
  task automatic run_config_loss();
    string lost [3] = '{"LANE_DOWN", "reply", "LANE_UP"};
    int unsigned dropped_base;
    int unsigned moved_base;
    int unsigned cut_base;
    int unsigned configs_base;
    real start;
    real down_cycles;
    cycles_wait(200);
    for (int step = 0; step < 3; step++) begin
      dropped_base = far_dropped_down[2];
      moved_base = far_moved_in[2];
      cut_base = configs_cut;
      tick();
      cut_far_config[3] = step == 0;
      cut_near_config[3] = step == 1;
      start = $realtime;
      far_command(CONFIG_LANE_DOWN, 2, 7'd0);
      wait_lane_down(2, 1500);
      down_cycles = ($realtime - start) / period_ns;
      if (!far_lane_down[2]) begin
        fail($sformatf("%s lost on lane 3: lane 2 is not down", lost[step]));
        return;
      end
      wait_moved(2, dropped_base, moved_base, 1500);
      cycles_wait(40);
      tick();
      cut_far_config[3] = step == 2;
      start = $realtime;
      far_command(CONFIG_LANE_UP, 2, 7'd0);
      wait_lane_up(2, 1500);
      $display("%s lost on lane 3: lane 2 down %0d cycles after LANE_DOWN, up %0d cycles after LANE_UP", lost[step],
               $rtoi(down_cycles), $rtoi(($realtime - start) / period_ns));
      assert (configs_cut == cut_base + 1)
        else fail($sformatf("%s on lane 3 was not cut by a receive reset", lost[step]));
      if (!far_link_up[2]) begin
        fail($sformatf("%s lost on lane 3: lane 2 is not up", lost[step]));
        return;
      end
      cycles_wait(100);
    end

    configs_base = near_config_count();
    far_raw_command(CONFIG_LANE_DOWN, 2, 7'd0);
    cycles_wait(200);
    assert (near_config_count() == configs_base && far_link_up[2])
      else fail("a LANE_DOWN of an episode that had ended took lane 2 down again");
  endtask

  // every register of the near die on clk_scan in scan mode with scan_en low
  task automatic run_scan();
    real near_to_far;
    real far_to_near;
    cycles_wait(200);
    measure(400, near_to_far, far_to_near);
    $display("scan mode: %.3f flits a cycle near to far, %.3f far to near", near_to_far, far_to_near);
    assert (near_to_far >= 0.5 * LANES && far_to_near >= 0.5 * LANES)
      else fail("traffic below half a flit a cycle on every lane in scan mode");

    // in scan mode a link reset reaches the lane's logic from its port, past the
    // synchronizer, so the lane initializes again and sends INIT
    scan_link_reset(3, 1'b1);
    scan_link_reset(5, 1'b0);
    wait_links(1500);
  endtask

  task automatic scan_link_reset(input int lane, input logic transmit);
    int waited;
    tick();
    if (transmit)
      rst_tx_n[lane] = 1'b0;
    else
      rst_rx_n[lane] = 1'b0;
    cycles_wait(8);
    rst_tx_n[lane] = 1'b1;
    rst_rx_n[lane] = 1'b1;
    waited = 0;
    while (waited < 400 && !(word_good(down_in[lane], REPAIR_NONE) && !down_in[lane][WIRE_VALID]
                             && down_in[lane][71:68] == WORD_INIT)) begin
      @(posedge clk_tx[lane]);
      waited = waited + 1;
    end
    assert (waited < 400)
      else fail($sformatf("lane %0d sent no INIT within 400 cycles of a %s reset in scan mode", lane,
                          transmit ? "transmit" : "receive"));
  endtask

  // detour chain runs

  // the flits of each watched source must reach the link in the order of their transfers. a flit
  // that is not on its source's list was taken before the watch began or is a repeat, and is
  // not judged.
  logic [7:0] order_watch;
  logic [71:0] order_list [8][$];

  initial order_watch = '0;

  always @(posedge clk_core) begin
    for (int source = 0; source < LANES; source++) begin
      if (!order_watch[source])
        order_list[source].delete();
      else if (near_src_valid[source] && near_src_ready[source])
        order_list[source].push_back(near_src_data[source]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : link_order
    always @(posedge clk_tx[lane]) begin
      int source;
      int position;
      if (far_rx_wires[lane][WIRE_VALID] && !repaired_lanes[lane]) begin
        source = int'(far_rx_wires[lane][66:64]);
        position = -1;
        for (int index = order_list[source].size() - 1; index >= 0; index--) begin
          if (order_list[source][index] == far_rx_wires[lane][71:0])
            position = index;
        end
        if (position > 0)
          fail($sformatf("source %0d: flit %h left on lane %0d ahead of %0d flits taken before it", source,
                         far_rx_wires[lane][71:0], lane, position));
        for (int index = 0; index <= position; index++)
          void'(order_list[source].pop_front());
      end
    end
  end

  // adjacent lanes down, so that two or three moved sources share one lane and the later ones
  // join the chain where the words of the earlier ones pass. every moved source is watched for
  // its 64-cycle service, and every resend must finish.
  task automatic run_adjacent_down();
    cycles_wait(200);

    shared_lane_down(2);
    shared_lane_down(3);
    measure_moved("lanes 2 and 3 down", 8'b0000_1100);
    shared_lane_up(3);
    shared_lane_up(2);
    wait_links(1500);

    // lane 4 goes down under source 3's words, which then leave on lane 5 with lane 4's resend
    shared_lane_down(3);
    shared_lane_down(4);
    measure_moved("lanes 3 and 4 down", 8'b0001_1000);
    shared_lane_up(4);
    shared_lane_up(3);
    wait_links(1500);

    // source 7's words cross the wrap and pass source 0's entry
    shared_lane_down(7);
    shared_lane_down(0);
    measure_moved("lanes 7 and 0 down", 8'b1000_0001);
    shared_lane_up(0);
    shared_lane_up(7);
    wait_links(1500);

    shared_lane_down(4);
    shared_lane_down(5);
    shared_lane_down(6);
    measure_moved("lanes 4, 5 and 6 down", 8'b0111_0000);
    shared_lane_up(6);
    shared_lane_up(5);
    shared_lane_up(4);
    wait_links(1500);
    cycles_wait(100);
    check_rate("after the adjacent lanes came up", 0.97);
  endtask

  // lane 3 down and up again while source 3 has words on the chain. the second time far
  // collector 4 is stalled, so that the words wait on the chain at lane 4 when the map changes.
  task automatic run_detour_order();
    int unsigned dropped_base;
    int unsigned moved_base;
    cycles_wait(200);
    for (int round = 0; round < 2; round++) begin
      dropped_base = far_dropped_down[3];
      moved_base = far_moved_in[3];
      far_command(CONFIG_LANE_DOWN, 3, 7'd0);
      wait_lane_down(3, 1500);
      wait_moved(3, dropped_base, moved_base, 1500);
      cycles_wait(60);
      tick();
      order_watch[3] = 1'b1;
      if (round == 1)
        far_stall[4] = 1'b1;
      cycles_wait(40);
      far_command(CONFIG_LANE_UP, 3, 7'd0);
      cycles_wait(30);
      far_stall[4] = 1'b0;
      wait_lane_up(3, 1500);
      cycles_wait(100);
      tick();
      order_watch[3] = 1'b0;
    end
    wait_links(1500);
  endtask

  // staging, moved-source and resend runs

  // age of every far-to-near slot use, from the first transfer of one of its slices at a far
  // source to its wakeup at the near die. a staged flit at port 3 waits for at most 31 other
  // reads there, about four rounds of the late collector's 8 credits, so a slot wakes in well
  // under 400 cycles.
  localparam int WAKE_BOUND = 400;

  logic wake_watch;
  logic slot_open [SLOTS];
  longint unsigned slot_start [SLOTS];
  longint unsigned wake_cycle;
  int wake_longest;

  initial begin
    wake_watch = 1'b0;
    wake_cycle = 0;
    wake_longest = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      slot_open[slot] = 1'b0;
  end

  always @(posedge clk_core) begin
    int slot;
    wake_cycle = wake_cycle + 1;
    if (!wake_watch) begin
      for (slot = 0; slot < SLOTS; slot++)
        slot_open[slot] = 1'b0;
    end else begin
      if (near_wake_valid) begin
        slot = int'(near_wake_slot);
        if (slot_open[slot] && int'(wake_cycle - slot_start[slot]) > wake_longest)
          wake_longest = int'(wake_cycle - slot_start[slot]);
        slot_open[slot] = 1'b0;
      end
      for (int source = 0; source < LANES; source++) begin
        slot = int'(far_src_data[source][71:67]);
        if (far_src_valid[source] && far_src_ready[source] && !slot_open[slot]) begin
          slot_open[slot] = 1'b1;
          slot_start[slot] = wake_cycle;
        end
      end
      for (slot = 0; slot < SLOTS; slot++) begin
        if (slot_open[slot] && wake_cycle - slot_start[slot] > WAKE_BOUND) begin
          fail($sformatf("far-to-near slot %0d sent from cycle %0d has not woken in %0d cycles", slot,
                         slot_start[slot], WAKE_BOUND));
          slot_start[slot] = wake_cycle;
        end
      end
    end
  end

  // near collector 3 returns no credit for 100 cycles, so that port 3 stages its flits, and then
  // returns each credit 17 to 34 cycles after its col_valid. the far die reuses every slot as soon
  // as it wakes, so the staged flits of some slots are always newer than others at port 3.
  task automatic run_late_credits();
    cycles_wait(200);
    tick();
    wake_watch = 1'b1;
    near_stall[3] = 1'b1;
    cycles_wait(100);
    tick();
    near_stall[3] = 1'b0;
    near_late[3] = 1'b1;
    cycles_wait(2000);
    tick();
    near_late[3] = 1'b0;
    cycles_wait(200);
    tick();
    wake_watch = 1'b0;
    $display("late credits at collector 3: longest far-to-near slot use %0d cycles", wake_longest);
    check_rate("after the late credits", 0.97);
  endtask

  // a watched moved source that has begun to offer must make a transfer within the service
  // window, even when it offers only in every other cycle
  logic [7:0] offer_watch;
  int offer_age [8];

  initial begin
    offer_watch = '0;
    for (int source = 0; source < LANES; source++)
      offer_age[source] = 0;
  end

  always @(posedge clk_core) begin
    for (int source = 0; source < LANES; source++) begin
      if (!offer_watch[source] || near_src_valid[source] && near_src_ready[source])
        offer_age[source] = 0;
      else if (near_src_valid[source] || offer_age[source] > 0)
        offer_age[source] = offer_age[source] + 1;
      if (offer_age[source] > SERVICE_WINDOW) begin
        fail($sformatf("moved source %0d offered in every other cycle for %0d cycles without a transfer",
                       source, SERVICE_WINDOW));
        offer_age[source] = 0;
      end
    end
  end

  // the lanes set in down go down and stay down. their sources first offer nothing, and the
  // src_ready of each must then stay high, since its input register is empty. after that each
  // offers in every other cycle only, in the cycles that follow one with src_ready high.
  task automatic moved_ready(input logic [7:0] down);
    int unsigned dropped_base [8];
    int unsigned moved_base [8];
    logic [7:0] offer;
    for (int lane = 0; lane < LANES; lane++) begin
      if (down[lane]) begin
        dropped_base[lane] = far_dropped_down[lane];
        moved_base[lane] = far_moved_in[lane];
        far_command(CONFIG_LANE_DOWN, lane, 7'd0);
        wait_lane_down(lane, 1500);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (down[lane])
        wait_moved(lane, dropped_base[lane], moved_base[lane], 1500);
    end
    cycles_wait(60);

    // idle sources, with 16 cycles for the last flit to join the chain
    tick();
    near_enable = near_enable & ~down;
    cycles_wait(16);
    repeat (24) begin
      tick();
      for (int lane = 0; lane < LANES; lane++) begin
        if (down[lane] && !near_src_ready[lane])
          fail($sformatf("lanes %b down: src_ready_%0d low while source %0d offers nothing", down, lane, lane));
      end
    end

    // offers in every other cycle
    offer_watch = down;
    offer = '0;
    repeat (400) begin
      tick();
      offer = down & near_src_ready & ~offer;
      near_enable = (near_enable & ~down) | offer;
    end
    tick();
    offer_watch = '0;
    near_enable = 8'hff;

    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (down[lane]) begin
        far_command(CONFIG_LANE_UP, lane, 7'd0);
        wait_lane_up(lane, 1500);
      end
    end
    wait_links(1500);
  endtask

  task automatic run_moved_ready();
    cycles_wait(200);
    moved_ready(8'b0000_0100);
    moved_ready(8'b1100_0000);
    cycles_wait(100);
    check_rate("after the sources offered in every other cycle", 0.97);
  endtask

  // flits of a moved source on its shared lane must leave in the order of their transfers, the
  // down lane's resend first. a flit taken before the watch began is not judged.
  logic [7:0] shared_watch;
  logic [71:0] shared_taken [8][$];
  int shared_last [8];

  initial shared_watch = '0;

  always @(posedge clk_core) begin
    for (int source = 0; source < LANES; source++) begin
      if (!shared_watch[source]) begin
        shared_taken[source].delete();
        shared_last[source] = -1;
      end else if (near_src_valid[source] && near_src_ready[source]) begin
        shared_taken[source].push_back(near_src_data[source]);
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : shared_order
    always @(posedge clk_tx[lane]) begin
      int source;
      int position;
      source = int'(far_rx_wires[lane][66:64]);
      if (far_rx_wires[lane][WIRE_VALID] && !repaired_lanes[lane] && source != lane && shared_watch[source]) begin
        position = -1;
        for (int index = 0; index < shared_taken[source].size(); index++) begin
          if (shared_taken[source][index] == far_rx_wires[lane][71:0])
            position = index;
        end
        if (position >= 0 && position < shared_last[source])
          fail($sformatf("source %0d: transfer %0d of the watch left on lane %0d after transfer %0d", source,
                         position, lane, shared_last[source]));
        if (position > shared_last[source])
          shared_last[source] = position;
      end
    end
  end

  // every lane in turn, lane 7 first, goes down in full traffic while its source's flits wait
  // in the port and travel to the far die, and comes up again
  task automatic run_resend_order();
    int lane;
    int unsigned dropped_base;
    int unsigned moved_base;
    cycles_wait(200);
    for (int step = 0; step < LANES; step++) begin
      lane = (step + LANES - 1) % LANES;
      tick();
      shared_watch[lane] = 1'b1;
      cycles_wait(40);
      dropped_base = far_dropped_down[lane];
      moved_base = far_moved_in[lane];
      far_command(CONFIG_LANE_DOWN, lane, 7'd0);
      wait_lane_down(lane, 1500);
      wait_moved(lane, dropped_base, moved_base, 1500);
      cycles_wait(40);
      tick();
      shared_watch[lane] = 1'b0;
      far_command(CONFIG_LANE_UP, lane, 7'd0);
      wait_lane_up(lane, 1500);
      cycles_wait(40);
    end
    wait_links(1500);
  endtask

  // a far core reset while lane 3 initializes after LANE_UP and source 3 still crosses on lane
  // 4. far collector 4 is stalled, so that source 3's words wait on the chain, and near collector
  // 3 is stalled, so that far source 3's flits are staged at port 3. no flit from before the
  // reset may be delivered after it, in either direction.
  task automatic run_detour_far_reset();
    int unsigned dropped_base;
    int unsigned moved_base;
    cycles_wait(200);
    dropped_base = far_dropped_down[3];
    moved_base = far_moved_in[3];
    far_command(CONFIG_LANE_DOWN, 3, 7'd0);
    wait_lane_down(3, 1500);
    wait_moved(3, dropped_base, moved_base, 1500);
    cycles_wait(60);
    tick();
    far_stall[4] = 1'b1;
    near_stall[3] = 1'b1;
    cycles_wait(60);
    far_command(CONFIG_LANE_UP, 3, 7'd0);
    cycles_wait(20);
    near_enable = '0;
    cycles_wait(4);

    // collector 3 takes credits again shortly before the near die clears its receive side, so
    // that port 3 drains its staged flits while new ones wait on the chain
    fork
      far_core_reset(16);
      begin
        cycles_wait(30);
        near_stall[3] = 1'b0;
      end
    join
    far_stall = '0;
    wait_links(1500);
    purge_request = purge_request + 8'd1;
    near_enable = 8'hff;
    cycles_wait(400);
  endtask

  // run
  initial begin
    int period_ps;
    period_ns = 0.941;
    test = "workload";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    scan_run = (test == "scan");
    if (scan_run)
      period_ns = 10.0;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    period_ns = real'(period_ps) / 1000.0;
    core_high = real'(period_ps / 2) / 1000.0;
    core_low = real'(period_ps - period_ps / 2) / 1000.0;
    random_state = (64'(seed) * 64'h2545_f491_4f6c_dd1d) | 64'd1;

    started = 1'b0;
    repaired_lanes = '0;
    reinitialized = '0;
    command_valid = 1'b0;
    command_raw = 1'b0;
    rewind_request = '0;
    far_overrun = '0;
    restart_watch = '0;
    command_opcode = '0;
    command_lane = '0;
    command_repair = '0;
    near_enable = '0;
    far_enable = '0;
    allocate_enable = '0;
    purge_request = '0;
    measure_request = '0;
    near_stall = '0;
    far_stall = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      down_request[lane] = '0;
      down_match[lane] = '0;
      down_wire[lane] = '0;
      down_stuck[lane] = 8'hff;
      up_request[lane] = '0;
      up_match[lane] = '0;
      up_wire[lane] = '0;
      up_stuck[lane] = 8'hff;
    end
    rst_core_n = 1'b0;
    rst_tx_n = '0;
    rst_rx_n = '0;
    far_rst_core_n = 1'b0;
    far_rst_tx_n = '1;
    far_rst_rx_n = '1;
    clocks_started = 1'b1;

    cycles_wait(4);
    started = 1'b1;
    cycles_wait(16);
    rst_tx_n = '1;
    rst_rx_n = '1;
    far_rst_core_n = 1'b1;
    #(0.4 * period_ns);
    rst_core_n = 1'b1;
    wait_links(1000);
    start_traffic();

    case (test)
      "workload":      run_workload();
      "stalls": begin
        run_stalls();
        run_late_credits();
      end
      "errors":        run_errors();
      // the bench is limited to twelve runs, so the shared detours run after the lane-down run
      "lane_down": begin
        run_lane_down();
        run_lane_down_shared();
        run_overrun();
        run_moved_ready();
      end
      // the down-lane word checks run first, while every lane is unrepaired
      "repair": begin
        run_down_bad_words();
        run_repair_at_lane_up();
        run_repair();
      end
      // the far core reset runs chain inside reset_core, because the bench is limited to twelve runs
      "reset_core":    run_reset_core();
      "reset_idle":    run_reset_idle();
      "far_reset_after_core": run_far_reset_after_core();
      // the resets of a down lane join the transmit reset run, for the same reason
      "reset_tx": begin
        run_reset_tx();
        run_reset_down_lane();
      end
      "reset_rx": begin
        run_reset_rx();
        run_config_loss();
      end
      "reset_min":     run_reset_min();
      "reset_down_lane": run_reset_down_lane();
      // the detour chain runs join the runs of the same kind, for the same reason
      "reopen": begin
        run_reopen();
        run_detour_order();
        run_detour_far_reset();
        run_resend_order();
      end
      "early_lane_up": begin
        run_early_lane_up();
        run_adjacent_down();
      end
      "adjacent_down": run_adjacent_down();
      "detour_order": run_detour_order();
      "detour_far_reset": run_detour_far_reset();
      "late_credits":  run_late_credits();
      "moved_ready":   run_moved_ready();
      "resend_order":  run_resend_order();
      "lane_down_shared": run_lane_down_shared();
      "config_loss":   run_config_loss();
      "down_bad_words": run_down_bad_words();
      "repair_at_lane_up": run_repair_at_lane_up();
      "scan":          run_scan();
      default:         fail($sformatf("unknown test %s", test));
    endcase

    drain(2000);
    assert (far_link_up == 8'hff)
      else fail($sformatf("lanes %b are not up at the end", ~far_link_up));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (clocks_started);
    #(30000 * period_ns);
    fail($sformatf("watchdog: test %s still running after 30000 cycles", test));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
