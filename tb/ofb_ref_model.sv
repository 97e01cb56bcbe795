module ofb_ref_model
  import ofb_tb_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] seed,

  output logic [71:0] near_src_data [8],
  output logic [7:0]  near_src_valid,
  input  logic [7:0]  near_src_ready,
  output logic [71:0] far_src_data [8],
  output logic [7:0]  far_src_valid,
  input  logic [7:0]  far_src_ready,

  input  logic [71:0] near_col_data [8],
  input  logic [7:0]  near_col_valid,
  input  logic [71:0] far_col_data [8],
  input  logic [7:0]  far_col_valid,
  input  logic [4:0]  near_wake_slot,
  input  logic        near_wake_valid,
  input  logic [4:0]  far_wake_slot,
  input  logic        far_wake_valid,

  input  logic        judging,
  input  logic        near_in_reset,
  input  logic        far_in_reset,
  input  logic [7:0]  near_enable,
  input  logic [7:0]  far_enable,
  input  logic [1:0]  allocate_enable,
  input  logic [7:0]  purge_request,

  output int unsigned delivered_flits [2],
  output int unsigned busy_slots [2],
  output int unsigned loop_sum [2],
  output int unsigned loop_count [2],
  output int unsigned loop_max [2],
  input  logic [7:0]  measure_request
);

  localparam int FREE = 0;
  localparam int ALLOCATED = 1;
  localparam int ABANDONED = 2;
  localparam int LOOKAHEAD = 4;
  localparam int LIST = 64;

  // direction 0 runs from the near sources to the far collectors, direction 1 back
  int op_state [2][SLOTS];
  int op_generation [2][SLOTS];
  logic late_allowed [2][SLOTS];
  logic [63:0] payload [2][SLOTS][8];
  logic [7:0] sent_mask [2][SLOTS];
  logic [7:0] delivered_mask [2][SLOTS];
  longint first_sent [2][SLOTS];
  longint last_delivery [2][SLOTS];
  int free_list [2][SLOTS];
  int free_head [2];
  int free_count [2];
  int list_slot [2][LIST];
  int list_generation [2][LIST];
  int list_count [2];
  int port_index [2][8];
  logic [7:0] valid_q [2];
  logic [71:0] data_q [2][8];
  logic [63:0] random_state;
  longint cycle;
  logic window_seen;
  logic far_window_seen;
  logic [7:0] purge_seen;
  logic [7:0] measure_seen;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  initial begin
    random_state = 64'h9e37_79b9_7f4a_7c15;
    cycle = 0;
    window_seen = 1'b0;
    far_window_seen = 1'b0;
    purge_seen = '0;
    measure_seen = '0;
    for (int direction = 0; direction < 2; direction++) begin
      free_head[direction] = 0;
      free_count[direction] = SLOTS;
      list_count[direction] = 0;
      valid_q[direction] = '0;
      delivered_flits[direction] = 0;
      busy_slots[direction] = 0;
      loop_sum[direction] = 0;
      loop_count[direction] = 0;
      loop_max[direction] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        op_state[direction][slot] = FREE;
        op_generation[direction][slot] = 0;
        late_allowed[direction][slot] = 1'b0;
        sent_mask[direction][slot] = '0;
        delivered_mask[direction][slot] = '0;
        first_sent[direction][slot] = 0;
        last_delivery[direction][slot] = 0;
        free_list[direction][slot] = slot;
        for (int slice = 0; slice < 8; slice++)
          payload[direction][slot][slice] = '0;
      end
      for (int entry = 0; entry < LIST; entry++) begin
        list_slot[direction][entry] = 0;
        list_generation[direction][entry] = 0;
      end
      for (int port = 0; port < 8; port++) begin
        port_index[direction][port] = 0;
        data_q[direction][port] = '0;
      end
    end
    near_src_valid = '0;
    far_src_valid = '0;
    for (int port = 0; port < 8; port++) begin
      near_src_data[port] = '0;
      far_src_data[port] = '0;
    end
  end

  function automatic logic entry_live(input int direction, input int index);
    int slot;
    slot = list_slot[direction][index % LIST];
    return op_state[direction][slot] == ALLOCATED && op_generation[direction][slot] == list_generation[direction][index % LIST];
  endfunction

  task automatic free_slot(input int direction, input int slot);
    op_state[direction][slot] = FREE;
    free_list[direction][(free_head[direction] + free_count[direction]) % SLOTS] = slot;
    free_count[direction] = free_count[direction] + 1;
  endtask

  task automatic deliver(input int direction, input int port, input logic [71:0] flit);
    int slot;
    int slice;
    slot = int'(flit[71:67]);
    slice = int'(flit[66:64]);
    delivered_flits[direction] = delivered_flits[direction] + 1;
    assert (slice == port)
      else fail($sformatf("direction %0d: slice %0d given at collector %0d", direction, slice, port));
    assert (op_state[direction][slot] == ALLOCATED || op_state[direction][slot] == ABANDONED && late_allowed[direction][slot])
      else fail($sformatf("direction %0d: flit for slot %0d delivered while the slot is not in use (state %0d)",
                  direction, slot, op_state[direction][slot]));
    assert (sent_mask[direction][slot][slice])
      else fail($sformatf("direction %0d: slot %0d slice %0d delivered before its source sent it", direction, slot, slice));
    assert (!delivered_mask[direction][slot][slice])
      else fail($sformatf("direction %0d: slot %0d slice %0d delivered twice", direction, slot, slice));
    assert (flit[63:0] == payload[direction][slot][slice])
      else fail($sformatf("direction %0d: slot %0d slice %0d payload %h, expected %h", direction, slot, slice, flit[63:0],
                  payload[direction][slot][slice]));
    delivered_mask[direction][slot][slice] = 1'b1;
    last_delivery[direction][slot] = cycle;
  endtask

  task automatic wake(input int direction, input int slot);
    int loop;
    assert (op_state[direction][slot] == ALLOCATED || op_state[direction][slot] == ABANDONED && late_allowed[direction][slot])
      else fail($sformatf("direction %0d: wakeup for slot %0d, which is not in use", direction, slot));
    assert (delivered_mask[direction][slot] == 8'hff)
      else fail($sformatf("direction %0d: wakeup for slot %0d with slices %b delivered", direction, slot, delivered_mask[direction][slot]));
    assert (last_delivery[direction][slot] < cycle)
      else fail($sformatf("direction %0d: wakeup for slot %0d in the cycle of its last delivery", direction, slot));
    if (op_state[direction][slot] == ALLOCATED) begin
      loop = int'(cycle - first_sent[direction][slot]);
      loop_sum[direction] = loop_sum[direction] + loop;
      loop_count[direction] = loop_count[direction] + 1;
      if (loop > int'(loop_max[direction]))
        loop_max[direction] = loop;
    end
    free_slot(direction, slot);
  endtask

  task automatic abandon_sent(input int reset_die);
    for (int direction = 0; direction < 2; direction++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (op_state[direction][slot] == ALLOCATED && sent_mask[direction][slot] != '0) begin
          op_state[direction][slot] = ABANDONED;
          late_allowed[direction][slot] = direction == reset_die;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    logic [7:0] ready [2];
    logic [7:0] col_valid [2];
    logic [71:0] col_flit;
    logic [7:0] enable [2];
    int slot;
    int lowest;
    int index;
    int busy;
    int pick;

    cycle = cycle + 1;
    ready[0] = near_src_ready;
    ready[1] = far_src_ready;
    col_valid[0] = far_col_valid;
    col_valid[1] = near_col_valid;
    enable[0] = near_enable;
    enable[1] = far_enable;

    // transfers at the sources
    for (int direction = 0; direction < 2; direction++) begin
      for (int port = 0; port < 8; port++) begin
        if (judging && valid_q[direction][port] && ready[direction][port]) begin
          slot = int'(data_q[direction][port][71:67]);
          if (sent_mask[direction][slot] == '0)
            first_sent[direction][slot] = cycle;
          sent_mask[direction][slot][port] = 1'b1;
          port_index[direction][port] = port_index[direction][port] + 1;
        end
      end
    end

    // deliveries, then wakeups; the near die's outputs inside its reset window are judged by the bench
    for (int port = 0; port < 8; port++) begin
      if (judging && col_valid[0][port])
        deliver(0, port, far_col_data[port]);
      if (judging && !near_in_reset && col_valid[1][port])
        deliver(1, port, near_col_data[port]);
    end
    if (judging && far_wake_valid)
      wake(0, int'(far_wake_slot));
    if (judging && !near_in_reset && near_wake_valid)
      wake(1, int'(near_wake_slot));

    // a core reset of either die abandons every slot with a flit sent. only the other die can still
    // give flits of them that were under way, and only those that the reset die had sent.
    if (near_in_reset && !window_seen)
      abandon_sent(0);
    if (far_in_reset && !far_window_seen)
      abandon_sent(1);
    window_seen = near_in_reset;
    far_window_seen = far_in_reset;

    if (purge_request != purge_seen) begin
      purge_seen = purge_request;
      for (int direction = 0; direction < 2; direction++) begin
        for (slot = 0; slot < SLOTS; slot++) begin
          if (op_state[direction][slot] == ABANDONED)
            free_slot(direction, slot);
        end
      end
    end

    if (measure_request != measure_seen) begin
      measure_seen = measure_request;
      for (int direction = 0; direction < 2; direction++) begin
        loop_sum[direction] = 0;
        loop_count[direction] = 0;
        loop_max[direction] = 0;
      end
    end

    for (int direction = 0; direction < 2; direction++) begin
      // skip abandoned entries at each port
      lowest = list_count[direction];
      for (int port = 0; port < 8; port++) begin
        while (port_index[direction][port] < list_count[direction] && !entry_live(direction, port_index[direction][port]))
          port_index[direction][port] = port_index[direction][port] + 1;
        if (port_index[direction][port] < lowest)
          lowest = port_index[direction][port];
      end

      // the receiving die's scheduler
      if (allocate_enable[direction] && free_count[direction] > 0 && list_count[direction] - lowest < LOOKAHEAD) begin
        // any free slot, so that slots do not always meet their neighbours at a port
        pick = (free_head[direction] + int'(next_random() % 64'(free_count[direction]))) % SLOTS;
        slot = free_list[direction][pick];
        free_list[direction][pick] = free_list[direction][free_head[direction]];
        free_head[direction] = (free_head[direction] + 1) % SLOTS;
        free_count[direction] = free_count[direction] - 1;
        op_state[direction][slot] = ALLOCATED;
        op_generation[direction][slot] = op_generation[direction][slot] + 1;
        sent_mask[direction][slot] = '0;
        delivered_mask[direction][slot] = '0;
        for (int slice = 0; slice < 8; slice++)
          payload[direction][slot][slice] = next_random();
        list_slot[direction][list_count[direction] % LIST] = slot;
        list_generation[direction][list_count[direction] % LIST] = op_generation[direction][slot];
        list_count[direction] = list_count[direction] + 1;
      end

      // sources
      for (int port = 0; port < 8; port++) begin
        index = port_index[direction][port];
        if (enable[direction][port] && index < list_count[direction]) begin
          slot = list_slot[direction][index % LIST];
          valid_q[direction][port] = 1'b1;
          data_q[direction][port] = {5'(slot), 3'(port), payload[direction][slot][port]};
        end else begin
          valid_q[direction][port] = 1'b0;
        end
      end

      busy = 0;
      for (slot = 0; slot < SLOTS; slot++) begin
        if (op_state[direction][slot] == ABANDONED || op_state[direction][slot] == ALLOCATED && sent_mask[direction][slot] != '0)
          busy = busy + 1;
        else if (op_state[direction][slot] == ALLOCATED && !allocate_enable[direction])
          busy = busy + 1;
      end
      busy_slots[direction] = busy;
    end

    near_src_valid <= valid_q[0];
    far_src_valid <= valid_q[1];
    for (int port = 0; port < 8; port++) begin
      near_src_data[port] <= data_q[0][port];
      far_src_data[port] <= data_q[1][port];
    end
  end

endmodule
