`timescale 1ps / 1ps

module ofb_top_loopback_tb;

  localparam int PERIOD_PS = 941;
  localparam int TRAFFIC_CYCLES = 4000;
  localparam int WINDOW_START = 1000;
  localparam int WINDOW_END = 3500;
  localparam int DRAIN_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 20000;

  logic             clk_core = 1'b0;
  logic             clk_scan = 1'b0;
  logic             rst_core_n = 1'b0;
  logic             rst_tx_n = 1'b0;
  logic             rst_rx_n = 1'b0;
  logic [7:0]       clk_tx = 8'd0;
  logic [7:0]       clk_rx = 8'd0;

  logic [7:0][87:0] tx_data;
  logic [7:0]       tx_valid;
  logic [7:0]       tx_spare;
  logic [7:0][87:0] rx_data;
  logic [7:0]       rx_valid;
  logic [7:0]       rx_spare;
  logic [89:0]      wire_delay [8][16];
  int               wire_cycles = 2;

  logic [7:0][71:0] src_data = '0;
  logic [7:0]       src_valid = '0;
  logic [7:0]       src_ready;
  logic [7:0][71:0] col_data;
  logic [7:0]       col_valid;
  logic [7:0]       col_credit = '0;
  logic [4:0]       wake_slot;
  logic             wake_valid;
  logic [27:0]      scan_out;

  // clocks at unrelated phases
  initial begin
    forever begin
      #(PERIOD_PS / 2);
      clk_core = 1'b1;
      #(PERIOD_PS - PERIOD_PS / 2);
      clk_core = 1'b0;
    end
  end
  always #5000 clk_scan = ~clk_scan;

  for (genvar lane = 0; lane < 8; lane++) begin : g_link
    initial begin
      #(113 * lane + 37);
      forever begin
        clk_tx[lane] = 1'b1;
        #(PERIOD_PS / 2);
        clk_tx[lane] = 1'b0;
        #(PERIOD_PS - PERIOD_PS / 2);
      end
    end

    // the forwarded clock trails the data by about half a cycle
    always @(clk_tx[lane]) begin
      clk_rx[lane] <= #(PERIOD_PS / 2 - 20) clk_tx[lane];
    end

    // PHY and bumps, two cycles unless told, back into the same lane
    always @(posedge clk_tx[lane]) begin
      wire_delay[lane][0] <= {tx_spare[lane], tx_valid[lane], tx_data[lane]};
      for (int stage = 1; stage < 16; stage++) begin
        wire_delay[lane][stage] <= wire_delay[lane][stage - 1];
      end
    end

    assign {rx_spare[lane], rx_valid[lane], rx_data[lane]} = wire_delay[lane][wire_cycles - 1];
  end

  ofb_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_scan    (clk_scan),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (28'd0),
    .scan_out    (scan_out),
    .clk_tx_0    (clk_tx[0]),
    .rst_tx_n_0  (rst_tx_n),
    .tx_data_0   (tx_data[0]),
    .tx_valid_0  (tx_valid[0]),
    .tx_spare_0  (tx_spare[0]),
    .clk_rx_0    (clk_rx[0]),
    .rst_rx_n_0  (rst_rx_n),
    .rx_data_0   (rx_data[0]),
    .rx_valid_0  (rx_valid[0]),
    .rx_spare_0  (rx_spare[0]),
    .clk_tx_1    (clk_tx[1]),
    .rst_tx_n_1  (rst_tx_n),
    .tx_data_1   (tx_data[1]),
    .tx_valid_1  (tx_valid[1]),
    .tx_spare_1  (tx_spare[1]),
    .clk_rx_1    (clk_rx[1]),
    .rst_rx_n_1  (rst_rx_n),
    .rx_data_1   (rx_data[1]),
    .rx_valid_1  (rx_valid[1]),
    .rx_spare_1  (rx_spare[1]),
    .clk_tx_2    (clk_tx[2]),
    .rst_tx_n_2  (rst_tx_n),
    .tx_data_2   (tx_data[2]),
    .tx_valid_2  (tx_valid[2]),
    .tx_spare_2  (tx_spare[2]),
    .clk_rx_2    (clk_rx[2]),
    .rst_rx_n_2  (rst_rx_n),
    .rx_data_2   (rx_data[2]),
    .rx_valid_2  (rx_valid[2]),
    .rx_spare_2  (rx_spare[2]),
    .clk_tx_3    (clk_tx[3]),
    .rst_tx_n_3  (rst_tx_n),
    .tx_data_3   (tx_data[3]),
    .tx_valid_3  (tx_valid[3]),
    .tx_spare_3  (tx_spare[3]),
    .clk_rx_3    (clk_rx[3]),
    .rst_rx_n_3  (rst_rx_n),
    .rx_data_3   (rx_data[3]),
    .rx_valid_3  (rx_valid[3]),
    .rx_spare_3  (rx_spare[3]),
    .clk_tx_4    (clk_tx[4]),
    .rst_tx_n_4  (rst_tx_n),
    .tx_data_4   (tx_data[4]),
    .tx_valid_4  (tx_valid[4]),
    .tx_spare_4  (tx_spare[4]),
    .clk_rx_4    (clk_rx[4]),
    .rst_rx_n_4  (rst_rx_n),
    .rx_data_4   (rx_data[4]),
    .rx_valid_4  (rx_valid[4]),
    .rx_spare_4  (rx_spare[4]),
    .clk_tx_5    (clk_tx[5]),
    .rst_tx_n_5  (rst_tx_n),
    .tx_data_5   (tx_data[5]),
    .tx_valid_5  (tx_valid[5]),
    .tx_spare_5  (tx_spare[5]),
    .clk_rx_5    (clk_rx[5]),
    .rst_rx_n_5  (rst_rx_n),
    .rx_data_5   (rx_data[5]),
    .rx_valid_5  (rx_valid[5]),
    .rx_spare_5  (rx_spare[5]),
    .clk_tx_6    (clk_tx[6]),
    .rst_tx_n_6  (rst_tx_n),
    .tx_data_6   (tx_data[6]),
    .tx_valid_6  (tx_valid[6]),
    .tx_spare_6  (tx_spare[6]),
    .clk_rx_6    (clk_rx[6]),
    .rst_rx_n_6  (rst_rx_n),
    .rx_data_6   (rx_data[6]),
    .rx_valid_6  (rx_valid[6]),
    .rx_spare_6  (rx_spare[6]),
    .clk_tx_7    (clk_tx[7]),
    .rst_tx_n_7  (rst_tx_n),
    .tx_data_7   (tx_data[7]),
    .tx_valid_7  (tx_valid[7]),
    .tx_spare_7  (tx_spare[7]),
    .clk_rx_7    (clk_rx[7]),
    .rst_rx_n_7  (rst_rx_n),
    .rx_data_7   (rx_data[7]),
    .rx_valid_7  (rx_valid[7]),
    .rx_spare_7  (rx_spare[7]),
    .src_data_0  (src_data[0]),
    .src_valid_0 (src_valid[0]),
    .src_ready_0 (src_ready[0]),
    .col_data_0  (col_data[0]),
    .col_valid_0 (col_valid[0]),
    .col_credit_0(col_credit[0]),
    .src_data_1  (src_data[1]),
    .src_valid_1 (src_valid[1]),
    .src_ready_1 (src_ready[1]),
    .col_data_1  (col_data[1]),
    .col_valid_1 (col_valid[1]),
    .col_credit_1(col_credit[1]),
    .src_data_2  (src_data[2]),
    .src_valid_2 (src_valid[2]),
    .src_ready_2 (src_ready[2]),
    .col_data_2  (col_data[2]),
    .col_valid_2 (col_valid[2]),
    .col_credit_2(col_credit[2]),
    .src_data_3  (src_data[3]),
    .src_valid_3 (src_valid[3]),
    .src_ready_3 (src_ready[3]),
    .col_data_3  (col_data[3]),
    .col_valid_3 (col_valid[3]),
    .col_credit_3(col_credit[3]),
    .src_data_4  (src_data[4]),
    .src_valid_4 (src_valid[4]),
    .src_ready_4 (src_ready[4]),
    .col_data_4  (col_data[4]),
    .col_valid_4 (col_valid[4]),
    .col_credit_4(col_credit[4]),
    .src_data_5  (src_data[5]),
    .src_valid_5 (src_valid[5]),
    .src_ready_5 (src_ready[5]),
    .col_data_5  (col_data[5]),
    .col_valid_5 (col_valid[5]),
    .col_credit_5(col_credit[5]),
    .src_data_6  (src_data[6]),
    .src_valid_6 (src_valid[6]),
    .src_ready_6 (src_ready[6]),
    .col_data_6  (col_data[6]),
    .col_valid_6 (col_valid[6]),
    .col_credit_6(col_credit[6]),
    .src_data_7  (src_data[7]),
    .src_valid_7 (src_valid[7]),
    .src_ready_7 (src_ready[7]),
    .col_data_7  (col_data[7]),
    .col_valid_7 (col_valid[7]),
    .col_credit_7(col_credit[7]),
    .wake_slot   (wake_slot),
    .wake_valid  (wake_valid)
  );

  // scoreboard of slot uses
  logic [63:0] expected [32][8];
  logic [7:0]  delivered [32];
  logic        in_use [32];
  int          free_slots [$];
  logic [71:0] source_queue [8][$];
  int          accept_cycle [32][8];
  int          first_slice_cycle [32];
  int          ready_low [8];
  int          credit_due [8][$];

  int cycle = 0;
  int errors = 0;
  int issued_slices = 0;
  int delivered_slices = 0;
  int wakeups = 0;
  int uses = 0;
  int window_delivered = 0;
  int window_accepted = 0;
  longint flit_latency_sum = 0;
  int flit_latency_min = 1000000;
  int flit_latency_max = 0;
  longint loop_sum = 0;
  int loop_min = 1000000;
  int loop_max = 0;
  int first_accept = -1;
  bit stalls = 1'b0;
  bit slow = 1'b0;
  int wire_flit_cycle [$];
  int source_accept_cycle [$];
  longint source_to_wire_sum = 0;
  longint wire_to_credit_sum = 0;
  int source_to_wire_count = 0;
  int wire_to_credit_count = 0;

  // lane 0 on the wire, from source 0 to data word and on to its credit bit
  always @(posedge clk_tx[0]) begin
    if (tx_valid[0]) begin
      wire_flit_cycle.push_back(cycle);
      if (source_accept_cycle.size() > 0) begin
        source_to_wire_sum += cycle - source_accept_cycle.pop_front();
        source_to_wire_count++;
      end
    end
    if (tx_spare[0] && wire_flit_cycle.size() > 0) begin
      wire_to_credit_sum += cycle - wire_flit_cycle.pop_front();
      wire_to_credit_count++;
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  initial begin
    stalls = $test$plusargs("stalls");
    slow = $test$plusargs("slow");
    if ($value$plusargs("wire_cycles=%d", wire_cycles)) begin
      if (wire_cycles < 1 || wire_cycles > 16) begin
        $fatal(1, "wire_cycles must be 1 to 16");
      end
    end
    for (int slot = 0; slot < 32; slot++) begin
      free_slots.push_back(slot);
      in_use[slot] = 1'b0;
      delivered[slot] = 8'd0;
    end
  end

  // resets, each at least its minimum length
  initial begin
    repeat (24) @(posedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    #(12 * PERIOD_PS);
    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;
  end

  // checks at each rising edge
  always @(posedge clk_core) begin
    cycle <= cycle + 1;

    for (int source = 0; source < 8; source++) begin
      if (src_valid[source] && src_ready[source]) begin
        logic [4:0] slot;
        slot = src_data[source][71:67];
        void'(source_queue[source].pop_front());
        accept_cycle[slot][source] = cycle;
        if (source == 0) begin
          source_accept_cycle.push_back(cycle);
        end
        if (cycle < first_slice_cycle[slot]) begin
          first_slice_cycle[slot] = cycle;
        end
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        if (cycle >= WINDOW_START && cycle < WINDOW_END) begin
          window_accepted++;
        end
      end
      if (src_valid[source] && !src_ready[source] && cycle >= WINDOW_START && cycle < WINDOW_END) begin
        ready_low[source]++;
      end
    end

    for (int port = 0; port < 8; port++) begin
      if (col_valid[port]) begin
        logic [4:0] slot;
        logic [2:0] slice;
        int latency;
        slot = col_data[port][71:67];
        slice = col_data[port][66:64];
        if (slow) begin
          credit_due[port].push_back(cycle + $urandom_range(20, 200));
        end else if (stalls) begin
          credit_due[port].push_back(cycle + $urandom_range(2, 12));
        end else begin
          credit_due[port].push_back(cycle + 2);
        end
        if (int'(slice) != port) begin
          fail($sformatf("collector %0d got slice %0d", port, slice));
        end else if (!in_use[slot]) begin
          fail($sformatf("collector %0d got slot %0d, which is not in use", port, slot));
        end else if (delivered[slot][slice]) begin
          fail($sformatf("slot %0d slice %0d delivered twice", slot, slice));
        end else if (col_data[port][63:0] != expected[slot][slice]) begin
          fail($sformatf("slot %0d slice %0d payload %h, expected %h", slot, slice, col_data[port][63:0], expected[slot][slice]));
        end else begin
          delivered[slot][slice] = 1'b1;
          delivered_slices++;
          latency = cycle - accept_cycle[slot][slice];
          flit_latency_sum += latency;
          if (latency < flit_latency_min) flit_latency_min = latency;
          if (latency > flit_latency_max) flit_latency_max = latency;
          if (cycle >= WINDOW_START && cycle < WINDOW_END) begin
            window_delivered++;
          end
        end
      end
    end

    if (wake_valid) begin
      int loop;
      if (!in_use[wake_slot]) begin
        fail($sformatf("wakeup of slot %0d, which is not in use", wake_slot));
      end else if (delivered[wake_slot] != 8'hff) begin
        fail($sformatf("wakeup of slot %0d with slices %b delivered", wake_slot, delivered[wake_slot]));
      end else begin
        wakeups++;
        loop = cycle - first_slice_cycle[wake_slot];
        loop_sum += loop;
        if (loop < loop_min) loop_min = loop;
        if (loop > loop_max) loop_max = loop;
        in_use[wake_slot] = 1'b0;
        delivered[wake_slot] = 8'd0;
        free_slots.push_back(int'(wake_slot));
      end
    end

    if (cycle == WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: %0d of %0d slices delivered", delivered_slices, issued_slices);
      $finish;
    end
  end

  // stimulus between edges
  always @(negedge clk_core) begin
    logic room;

    // a new slot use when a slot is free and every source has room
    room = 1'b1;
    for (int source = 0; source < 8; source++) begin
      if (source_queue[source].size() >= 2) begin
        room = 1'b0;
      end
    end
    if (rst_core_n && cycle < TRAFFIC_CYCLES && room && free_slots.size() > 0) begin
      int pick;
      int slot;
      pick = $urandom_range(free_slots.size() - 1);
      slot = free_slots[pick];
      free_slots.delete(pick);
      in_use[slot] = 1'b1;
      delivered[slot] = 8'd0;
      first_slice_cycle[slot] = 1 << 30;
      uses++;
      for (int slice = 0; slice < 8; slice++) begin
        expected[slot][slice] = {$urandom, $urandom};
        source_queue[slice].push_back({5'(slot), 3'(slice), expected[slot][slice]});
        issued_slices++;
      end
    end

    for (int source = 0; source < 8; source++) begin
      src_valid[source] <= source_queue[source].size() > 0 && !(stalls && $urandom_range(9) == 0);
      src_data[source] <= source_queue[source].size() > 0 ? source_queue[source][0] : 72'd0;
    end

    for (int port = 0; port < 8; port++) begin
      if (credit_due[port].size() > 0 && credit_due[port].min()[0] <= cycle) begin
        credit_due[port].sort();
        void'(credit_due[port].pop_front());
        col_credit[port] <= 1'b1;
      end else begin
        col_credit[port] <= 1'b0;
      end
    end
  end

  // summary
  initial begin
    real rate;
    wait (cycle == TRAFFIC_CYCLES + DRAIN_CYCLES);
    for (int slot = 0; slot < 32; slot++) begin
      if (in_use[slot]) begin
        fail($sformatf("slot %0d never woke, slices %b delivered", slot, delivered[slot]));
      end
    end
    if (delivered_slices != issued_slices) begin
      fail($sformatf("%0d slices issued, %0d delivered", issued_slices, delivered_slices));
    end
    if (wakeups != uses) begin
      fail($sformatf("%0d slot uses, %0d wakeups", uses, wakeups));
    end
    rate = real'(window_delivered) / real'(WINDOW_END - WINDOW_START);
    $display("slot uses %0d, slices %0d, wakeups %0d, first accept at cycle %0d", uses, delivered_slices, wakeups, first_accept);
    $display("cycles with a flit offered and src_ready low: %p", ready_low);
    $display("flits per cycle %0.3f delivered, %0.3f accepted", rate, real'(window_accepted) / real'(WINDOW_END - WINDOW_START));
    $display("FIGURE payload_gbps %0.1f", rate * 64.0 * 1000.0 / real'(PERIOD_PS));
    $display("source to collector cycles: min %0d, mean %0.1f, max %0d", flit_latency_min, real'(flit_latency_sum) / real'(delivered_slices > 0 ? delivered_slices : 1), flit_latency_max);
    $display("lane 0 wire: source to data word %0.1f cycles, data word to its credit bit %0.1f cycles",
             real'(source_to_wire_sum) / real'(source_to_wire_count > 0 ? source_to_wire_count : 1),
             real'(wire_to_credit_sum) / real'(wire_to_credit_count > 0 ? wire_to_credit_count : 1));
    $display("FIGURE slot_loop_cycles %0.1f (min %0d, max %0d)", real'(loop_sum) / real'(wakeups > 0 ? wakeups : 1), loop_min, loop_max);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $error("%0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
