module ofb_recv_path_tb;

  typedef struct packed {
    logic [1:0]  mark;
    logic [71:0] flit;
  } entry_t;

  localparam logic [1:0] MarkPlain = 2'd0;
  localparam logic [1:0] MarkOriginal = 2'd1;
  localparam logic [1:0] MarkDuplicate = 2'd2;

  logic             clk = 1'b0;
  logic             clk_stage;
  logic             reset = 1'b1;
  logic             clear = 1'b0;
  logic [7:0]       lane_recv_valid = '0;
  logic [7:0][71:0] lane_recv_flit = '0;
  logic [7:0]       lane_recv_take;
  logic [7:0]       queue_empty;
  logic [7:0][71:0] col_data;
  logic [7:0]       col_valid;
  logic [7:0]       col_credit = '0;
  logic [4:0]       wake_slot;
  logic             wake_valid;

  always #5 clk = ~clk;

  // the staging gate is open throughout
  assign clk_stage = clk;

  ofb_recv_path dut (
    .clk            (clk),
    .clk_stage      (clk_stage),
    .reset          (reset),
    .clear          (clear),
    .lane_recv_valid(lane_recv_valid),
    .lane_recv_flit (lane_recv_flit),
    .lane_recv_take (lane_recv_take),
    .queue_empty    (queue_empty),
    .col_data       (col_data),
    .col_valid      (col_valid),
    .col_credit     (col_credit),
    .wake_slot      (wake_slot),
    .wake_valid     (wake_valid)
  );

  // test controls, set by the sequence below
  bit          generate_on = 0;
  bit          scatter = 0;
  int unsigned duplicate_percent = 0;
  int unsigned lane_stall_percent = 0;
  int unsigned credit_stall_permille = 0;
  int unsigned return_percent = 100;
  bit [7:0]    forced_stall = '0;
  int unsigned slot_budget = 0;

  // lane and collector models
  entry_t      send_queue [8][$];
  entry_t      in_queue [8][$];
  entry_t      in_queue_next [8];
  bit          lane_reset = 1;
  int          lane_credit [8];
  bit [7:0]    take_q;
  bit [7:0]    lane_stall;
  int          outstanding [8];
  int          owed [8];
  int          stall_left [8];

  // scheduler view of each slot
  bit          live [32];
  bit [63:0]   expected [32][8];
  bit          given [32][8];
  int          given_count [32];
  longint      last_given [32];
  longint      pushed_at [32][8];
  bit          woken_once [32];

  // one duplicated slice at a time, with one other slice held back until the
  // second copy has been judged stale; a popped flit can still be on the
  // receive detour chain, so its pop is not the point at which it is judged
  int          duplicate_state = 0;
  int          duplicate_slice;
  int          duplicate_slot;
  entry_t      held_entry;
  int          held_lane;

  // staged reads in flight, white box
  bit [7:0]    read_issue;
  bit [7:0]    read_issue_d1;
  bit [7:0]    read_issue_d2;
  bit          clear_d1;
  bit [7:0]    busy_before;
  bit          started = 0;

  longint      cycle = 0;
  int          errors = 0;
  longint      delivered_total = 0;
  longint      staged_writes = 0;
  longint      staged_reads = 0;
  longint      stale_seen = 0;
  longint      dual_reads = 0;
  longint      wakes = 0;
  longint      slots_started = 0;
  longint      abandoned = 0;
  longint      voided_reads = 0;
  longint      port_delivered [8];
  int          latency_min = 1000;
  int          latency_max = 0;
  int          wake_latency_min = 1000;
  int          wake_latency_max = 0;
  bit          measure_on = 0;
  longint      measure_cycles = 0;
  longint      measure_flits = 0;

  // directed cases of the receive rules
  entry_t      held_slices [32];
  int          read_credit_hazards = 0;
  int          staged_last = 0;
  bit [7:0][31:0] delivered_before = '0;

  function automatic int pick_free_slot();
    int start;
    start = int'($urandom_range(31));
    for (int i = 0; i < 32; i++) begin
      if (!live[(start + i) % 32]) begin
        return (start + i) % 32;
      end
    end
    return -1;
  endfunction

  function automatic int lane_for(int slice);
    if (scatter && $urandom_range(99) < 40) begin
      return int'($urandom_range(7));
    end
    return slice;
  endfunction

  function automatic bit lanes_have_room();
    for (int lane = 0; lane < 8; lane++) begin
      if (send_queue[lane].size() > 2) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // abandon every slot that can no longer wake
  task automatic abandon_partial(bit keep_complete);
    for (int slot = 0; slot < 32; slot++) begin
      if (live[slot] && !(keep_complete && given_count[slot] == 8)) begin
        live[slot] = 0;
        abandoned++;
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      send_queue[lane].delete();
      for (int i = 0; i < in_queue[lane].size(); i++) begin
        in_queue[lane][i].mark = MarkPlain;
      end
    end
    duplicate_state = 0;
  endtask

  task automatic start_slot();
    int     slot;
    int     lane;
    int     held_slice;
    entry_t entry;
    slot = pick_free_slot();
    if (slot < 0) begin
      return;
    end
    live[slot] = 1;
    given_count[slot] = 0;
    woken_once[slot] = 0;
    slots_started++;
    held_slice = -1;
    if (duplicate_state == 0 && $urandom_range(99) < duplicate_percent) begin
      duplicate_slice = int'($urandom_range(7));
      held_slice = (duplicate_slice + 1 + int'($urandom_range(6))) % 8;
      duplicate_state = 1;
    end
    for (int slice = 0; slice < 8; slice++) begin
      expected[slot][slice] = {$urandom, $urandom};
      given[slot][slice] = 0;
      pushed_at[slot][slice] = -1;
      entry.flit = {5'(slot), 3'(slice), expected[slot][slice]};
      entry.mark = (held_slice >= 0 && slice == duplicate_slice) ? MarkOriginal : MarkPlain;
      lane = lane_for(slice);
      if (slice == held_slice) begin
        held_entry = entry;
        held_lane = lane;
      end else begin
        send_queue[lane].push_back(entry);
      end
    end
  endtask

  // a queue entry left the receive queue
  task automatic note_pop(int lane);
    entry_t entry;
    if (in_queue[lane].size() == 0) begin
      fail($sformatf("take on lane %0d with its queue empty", lane));
      return;
    end
    entry = in_queue[lane].pop_front();
    if (duplicate_state == 1 && entry.mark == MarkOriginal) begin
      entry.mark = MarkDuplicate;
      send_queue[$urandom_range(7)].push_back(entry);
      duplicate_state = 2;
    end else if (duplicate_state == 2 && entry.mark == MarkDuplicate) begin
      duplicate_slot = int'(entry.flit[71:67]);
      duplicate_state = 3;
    end
  endtask

  task automatic check_delivery(int port);
    int     slot;
    int     slice;
    int     latency;
    slot = int'(col_data[port][71:67]);
    slice = int'(col_data[port][66:64]);
    delivered_total++;
    port_delivered[port]++;
    if (slice != port) begin
      fail($sformatf("port %0d got slice %0d", port, slice));
      return;
    end
    if (!live[slot]) begin
      fail($sformatf("port %0d got slot %0d, which is not in flight", port, slot));
      return;
    end
    if (given[slot][slice]) begin
      fail($sformatf("slot %0d slice %0d delivered twice", slot, slice));
      return;
    end
    if (col_data[port][63:0] != expected[slot][slice]) begin
      fail($sformatf("slot %0d slice %0d payload %h, expected %h", slot, slice,
                     col_data[port][63:0], expected[slot][slice]));
    end
    given[slot][slice] = 1;
    given_count[slot]++;
    last_given[slot] = cycle;
    latency = int'(cycle - pushed_at[slot][slice]);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
  endtask

  task automatic check_wake();
    int slot;
    int latency;
    slot = int'(wake_slot);
    wakes++;
    if (!live[slot]) begin
      fail($sformatf("wake for slot %0d, which is not in flight", slot));
      return;
    end
    if (woken_once[slot]) begin
      fail($sformatf("slot %0d woken twice", slot));
    end
    if (given_count[slot] != 8) begin
      fail($sformatf("slot %0d woken with %0d of 8 slices delivered", slot, given_count[slot]));
    end else if (last_given[slot] >= cycle) begin
      fail($sformatf("slot %0d woken in the cycle of its last delivery", slot));
    end
    latency = int'(cycle - last_given[slot]);
    if (latency < wake_latency_min) wake_latency_min = latency;
    if (latency > wake_latency_max) wake_latency_max = latency;
    woken_once[slot] = 1;
    live[slot] = 0;
  endtask

  // a slot whose slices are all pushed now, but for one held back if named
  task automatic open_slot(input int slot, input int hold_slice);
    entry_t entry;
    live[slot] = 1;
    given_count[slot] = 0;
    woken_once[slot] = 0;
    slots_started++;
    for (int slice = 0; slice < 8; slice++) begin
      expected[slot][slice] = {$urandom, $urandom};
      given[slot][slice] = 0;
      pushed_at[slot][slice] = -1;
      entry.flit = {5'(slot), 3'(slice), expected[slot][slice]};
      entry.mark = MarkPlain;
      if (slice == hold_slice) begin
        held_slices[slot] = entry;
      end else begin
        send_queue[slice].push_back(entry);
      end
    end
  endtask

  task automatic release_slice(input int slot);
    send_queue[int'(held_slices[slot].flit[66:64])].push_back(held_slices[slot]);
  endtask

  // one credit back on a stalled collector
  task automatic one_credit(input int port);
    forced_stall[port] = 1'b0;
    @(negedge clk);
    forced_stall[port] = 1'b1;
  endtask

  // white-box view of the staging read ports
  always_comb begin
    read_issue = {dut.u_staging_3.read_port, dut.u_staging_2.read_port,
                  dut.u_staging_1.read_port, dut.u_staging_0.read_port};
  end

  always @(posedge clk) begin
    cycle++;

    // outputs of the cycle that ends here
    if (started) begin
      if (!reset && $isunknown({lane_recv_take, queue_empty, col_valid, wake_valid})) begin
        fail("control output unknown");
      end
      for (int port = 0; port < 8; port++) begin
        if (col_valid[port]) begin
          if (outstanding[port] >= 8) begin
            fail($sformatf("port %0d given a flit without credit", port));
          end
          check_delivery(port);
        end
        if (read_issue_d2[port] && !clear_d1 && !col_valid[port]) begin
          fail($sformatf("staged read for port %0d not given two cycles after the read", port));
        end
      end
      if (wake_valid) begin
        check_wake();
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (!reset && queue_empty[lane] != (in_queue[lane].size() == 0)) begin
          fail($sformatf("queue_empty %0d disagrees with the queue", lane));
        end
        if (lane_recv_take[lane]) begin
          note_pop(lane);
        end
        if (lane_recv_valid[lane] && !reset) begin
          in_queue[lane].push_back(in_queue_next[lane]);
          if (in_queue[lane].size() > 4) begin
            fail($sformatf("receive queue %0d pushed beyond four entries", lane));
          end
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (&read_issue[2*pair +: 2]) begin
          fail($sformatf("two reads in one cycle on pair %0d", pair));
        end
        if (&dut.stage_valid[2*pair +: 2]) begin
          fail($sformatf("two writes in one cycle on pair %0d", pair));
        end
      end
      for (int port = 0; port < 8; port++) begin
        if (dut.deliver_valid[port] && busy_before[port]) begin
          fail($sformatf("port %0d took a new flit while its staging was not empty", port));
        end
      end
      // a delivered bit rises with the collector register it stands for
      for (int port = 0; port < 8; port++) begin
        for (int slot = 0; slot < 32; slot++) begin
          if (dut.u_scoreboard.delivered[port][slot] && !delivered_before[port][slot]
              && !(col_valid[port] && col_data[port][71:67] == 5'(slot))) begin
            fail($sformatf("delivered bit of slot %0d port %0d set without its col_valid", slot, port));
          end
        end
      end
      // a staging read in flight, an empty mask and one credit left at a port
      // that stage A is asked for
      for (int port = 0; port < 8; port++) begin
        if (dut.u_xbar.any_request[port] && dut.read_valid[port] && !dut.staged_any[port]
            && dut.credit_above_zero[port] && !dut.credit_above_one[port]) begin
          read_credit_hazards++;
        end
      end
      staged_reads += $countones(read_issue);
      voided_reads += (clear && |read_issue_d1) ? 1 : 0;
      dual_reads += ((|read_issue[1:0] && dut.u_staging_0.read_want == 2'b11)
                  || (|read_issue[3:2] && dut.u_staging_1.read_want == 2'b11)
                  || (|read_issue[5:4] && dut.u_staging_2.read_want == 2'b11)
                  || (|read_issue[7:6] && dut.u_staging_3.read_want == 2'b11)) ? 1 : 0;
      staged_writes += $countones({dut.u_staging_3.write_enable, dut.u_staging_2.write_enable,
                                   dut.u_staging_1.write_enable, dut.u_staging_0.write_enable});
      stale_seen += $countones(dut.stale & (dut.deliver_valid | dut.stage_valid));
      if (duplicate_state == 3 && dut.stale[duplicate_slice]
          && (dut.deliver_valid[duplicate_slice] || dut.stage_valid[duplicate_slice])
          && int'(dut.flit[duplicate_slice][71:67]) == duplicate_slot) begin
        held_entry.mark = MarkPlain;
        send_queue[held_lane].push_back(held_entry);
        duplicate_state = 0;
      end
      if (measure_on) begin
        measure_cycles++;
        measure_flits += $countones(col_valid);
      end
    end
    read_issue_d2 = reset ? '0 : read_issue_d1;
    read_issue_d1 = reset ? '0 : read_issue;
    clear_d1 = clear;
    delivered_before = (reset || clear) ? '0 : dut.u_scoreboard.delivered;
    busy_before = dut.staged_any | dut.stage_valid;

    // a clear abandons the partial slots, a reset every slot
    if (reset) begin
      abandon_partial(0);
      for (int lane = 0; lane < 8; lane++) begin
        in_queue[lane].delete();
      end
    end else if (clear) begin
      abandon_partial(1);
    end

    // scheduler: one new slot a cycle at most
    if (generate_on && !lane_reset && slot_budget > 0 && lanes_have_room()) begin
      start_slot();
      slot_budget--;
    end

    // lanes: a push needs one of the four queue credits, and a take returns one two edges later
    for (int lane = 0; lane < 8; lane++) begin
      lane_stall[lane] = $urandom_range(99) < lane_stall_percent;
      if (lane_reset) begin
        lane_credit[lane] = 4;
        take_q[lane] = 0;
        lane_recv_valid[lane] <= 1'b0;
      end else begin
        if (lane_credit[lane] > 0 && send_queue[lane].size() > 0 && !lane_stall[lane]) begin
          in_queue_next[lane] = send_queue[lane].pop_front();
          lane_credit[lane]--;
          lane_recv_valid[lane] <= 1'b1;
          lane_recv_flit[lane] <= in_queue_next[lane].flit;
          if (in_queue_next[lane].mark != MarkDuplicate) begin
            pushed_at[int'(in_queue_next[lane].flit[71:67])][int'(in_queue_next[lane].flit[66:64])] = cycle + 1;
          end
        end else begin
          lane_recv_valid[lane] <= 1'b0;
        end
        lane_credit[lane] = lane_credit[lane] + int'(take_q[lane]);
        take_q[lane] = lane_recv_take[lane];
      end
    end

    // collectors: one credit back a cycle unless stalled
    for (int port = 0; port < 8; port++) begin
      if (reset) begin
        outstanding[port] = 0;
        owed[port] = 0;
        stall_left[port] = 0;
        col_credit[port] <= 1'b0;
      end else begin
        outstanding[port] = outstanding[port] + int'(col_valid[port]) - int'(col_credit[port]);
        owed[port] = owed[port] + int'(col_valid[port]);
        if (stall_left[port] > 0) begin
          stall_left[port]--;
        end else if ($urandom_range(999) < credit_stall_permille) begin
          stall_left[port] = int'($urandom_range(40, 1));
        end
        if (owed[port] > 0 && stall_left[port] == 0 && !forced_stall[port]
            && $urandom_range(99) < return_percent) begin
          owed[port]--;
          col_credit[port] <= 1'b1;
        end else begin
          col_credit[port] <= 1'b0;
        end
      end
    end
  end

  function automatic bit drained();
    if (generate_on && slot_budget > 0) begin
      return 0;
    end
    if (duplicate_state != 0) begin
      return 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (send_queue[lane].size() != 0 || in_queue[lane].size() != 0) begin
        return 0;
      end
    end
    for (int slot = 0; slot < 32; slot++) begin
      if (live[slot]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_drained(string phase);
    int waited;
    waited = 0;
    while (!drained() && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!drained()) begin
      fail($sformatf("%s: traffic did not drain", phase));
    end
  endtask

  task automatic quiet();
    scatter = 0;
    duplicate_percent = 0;
    lane_stall_percent = 0;
    credit_stall_permille = 0;
    return_percent = 100;
    forced_stall = '0;
  endtask

  task automatic busy();
    scatter = 1;
    duplicate_percent = 30;
    lane_stall_percent = 10;
    credit_stall_permille = 30;
    return_percent = 70;
  endtask

  task automatic check_full_rate(string phase);
    measure_cycles = 0;
    measure_flits = 0;
    measure_on = 1;
    repeat (200) @(negedge clk);
    measure_on = 0;
    $display("%s: %0d flits in %0d cycles", phase, measure_flits, measure_cycles);
    if (measure_flits != 8 * measure_cycles) begin
      fail($sformatf("%s: %0d flits in %0d cycles, not 8 a cycle", phase, measure_flits,
                     measure_cycles));
    end
  endtask

  task automatic pulse_clear();
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
  endtask

  task automatic core_reset();
    reset = 1'b1;
    lane_reset = 1'b1;
    repeat (15) @(negedge clk);
    // the lanes push again in the first cycle after the reset
    lane_reset = 1'b0;
    @(negedge clk);
    reset = 1'b0;
  endtask

  initial begin
    quiet();
    @(negedge clk);
    started = 1;
    core_reset();

    // one slot on an idle path
    slot_budget = 1;
    generate_on = 1;
    wait_drained("idle slot");
    $display("idle slot: push to col_valid %0d cycles, last col_valid to wake_valid %0d cycles",
             latency_min, wake_latency_min);

    // R1, protocol models scenario "credit with a staging read in flight":
    // collector 1 spends its eight credits, a ninth flit is staged, one
    // credit comes back, and a flit of another slot for port 1 follows at
    // each offset, so that one reaches stage A while the read is in flight
    generate_on = 0;
    for (int offset = 0; offset < 8; offset++) begin
      forced_stall[1] = 1'b1;
      for (int slot = 0; slot < 9; slot++) begin
        open_slot(slot, -1);
      end
      open_slot(9, 1);
      repeat (40) @(negedge clk);
      if (!dut.staged_any[1]) begin
        fail("R1: the ninth flit for port 1 was not staged");
      end
      one_credit(1);
      repeat (offset) @(negedge clk);
      release_slice(9);
      repeat (30) @(negedge clk);
      forced_stall[1] = 1'b0;
      wait_drained("R1");
    end
    if (read_credit_hazards == 0) begin
      fail("R1: no flit met a staging read in flight with one credit left");
    end

    // R2, scenario "wakeup one cycle early": slice 0 of a slot is staged at
    // port 0 and the rest are given directly, so the staging read gives the
    // last slice. The delivered-bit check above must hold at that read.
    forced_stall[0] = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      open_slot(slot, -1);
    end
    open_slot(8, -1);
    repeat (40) @(negedge clk);
    if (!dut.staged_any[0] || given_count[8] != 7) begin
      fail("R2: slot 8 does not wait on its staged slice 0 alone");
    end
    forced_stall[0] = 1'b0;
    while (live[8]) begin
      @(negedge clk);
      if (col_valid[0] && col_data[0][71:67] == 5'd8) begin
        staged_last++;
      end
    end
    if (staged_last != 1) begin
      fail("R2: the staged slice of slot 8 was not given before its wakeup");
    end
    wait_drained("R2");
    $display("R1: %0d cycles with a read in flight and one credit, R2: staged last slice given before wakeup",
             read_credit_hazards);

    // every lane carries its own slice, credits plentiful
    generate_on = 1;
    slot_budget = 1000000;
    repeat (40) @(negedge clk);
    check_full_rate("full rate");

    // scattered lanes, credit stalls, duplicates
    busy();
    repeat (1500) @(negedge clk);

    // both ports of one pair stalled, then full rate again
    quiet();
    forced_stall = 8'b0000_1100;
    repeat (80) @(negedge clk);
    forced_stall = '0;
    repeat (120) @(negedge clk);
    check_full_rate("full rate after a pair stall");

    // clear while a pair drains its staging
    forced_stall = 8'b0011_0000;
    repeat (40) @(negedge clk);
    forced_stall = '0;
    repeat (4) @(negedge clk);
    pulse_clear();
    repeat (100) @(negedge clk);

    // clears in random traffic
    busy();
    repeat (4) begin
      repeat ($urandom_range(150, 30)) @(negedge clk);
      pulse_clear();
    end
    repeat (200) @(negedge clk);

    // core reset in traffic
    core_reset();
    repeat (300) @(negedge clk);

    // every credit came back: with none returned each port gives exactly eight
    generate_on = 0;
    quiet();
    wait_drained("before the credit check");
    while (owed.sum() != 0) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    port_delivered = '{default: 0};
    forced_stall = '1;
    slot_budget = 10;
    generate_on = 1;
    repeat (80) @(negedge clk);
    for (int port = 0; port < 8; port++) begin
      if (port_delivered[port] != 8) begin
        fail($sformatf("port %0d gave %0d flits on its 8 credits", port, port_delivered[port]));
      end
    end
    forced_stall = '0;
    wait_drained("after the credit check");

    // full rate once more, then drain
    slot_budget = 1000000;
    repeat (40) @(negedge clk);
    check_full_rate("full rate at the end");
    generate_on = 0;
    wait_drained("end");
    if (queue_empty != 8'hff) begin
      fail("receive queues not empty at the end");
    end

    $display("slots %0d, woken %0d, abandoned %0d, flits given %0d", slots_started, wakes,
             abandoned, delivered_total);
    $display("staging writes %0d, staged reads %0d, reads with both ports waiting %0d, reads voided by clear %0d",
             staged_writes, staged_reads, dual_reads, voided_reads);
    $display("stale flits dropped %0d", stale_seen);
    $display("push to col_valid %0d to %0d cycles, last col_valid to wake_valid %0d to %0d cycles",
             latency_min, latency_max, wake_latency_min, wake_latency_max);
    if (staged_writes == 0 || staged_reads == 0 || dual_reads == 0 || stale_seen == 0
        || voided_reads == 0 || abandoned == 0) begin
      fail("a case was not exercised");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "ofb_recv_path_tb failed");
    end
    $finish;
  end

endmodule
