module ofb_staging (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic [1:0]       write_valid,
  input  logic [1:0]       write_stale,
  input  logic [1:0][4:0]  write_slot,
  input  logic [1:0][63:0] write_payload,
  input  logic [1:0]       deliver_valid,
  input  logic [1:0]       credit_above_zero,
  input  logic [1:0]       credit_above_one,
  output logic [1:0]       staged_any,
  output logic [1:0]       read_valid,
  output logic [4:0]       read_slot,
  output logic [63:0]      read_data
);

  logic [1:0][31:0] staged_mask;
  logic [1:0]       staged_any_q;
  logic [1:0]       staged_several;
  logic [1:0][4:0]  last_slot_q;
  logic [1:0][31:0] staged_after;
  logic [1:0][5:0]  first_index;
  logic [1:0][4:0]  first_slot;
  logic [1:0][31:0] read_bits;
  logic [1:0][31:0] write_bits;
  logic [1:0]       write_port;
  logic [1:0]       has_credit;
  logic [1:0]       read_want;
  logic [1:0]       read_port;
  logic             read_turn;

  logic             write_enable;
  logic [5:0]       write_addr;
  logic [63:0]      write_data;
  logic             read_enable;
  logic [4:0]       next_slot;
  logic [5:0]       read_addr;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      write_port[port] = write_valid[port] & ~write_stale[port] & ~clear;
      staged_any[port] = staged_any_q[port];
      // a flit already on its way to the collector register holds one credit not yet counted
      has_credit[port] = (read_valid[port] | deliver_valid[port]) ? credit_above_one[port]
                                                                  : credit_above_zero[port];
      read_want[port] = staged_any[port] & has_credit[port] & ~clear;
    end
  end

  // the lowest set bit of a vector by a tree of pairs, so that the depth
  // grows with the log of the width; 0 when no bit is set
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [63:0]      valid;
    logic [63:0][5:0] index;
    valid = bits;
    index = '0;
    for (int level = 1; level <= 6; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        index[node][level-1] = ~valid[2*node] & valid[2*node+1];
        for (int bit_index = 0; bit_index < level - 1; bit_index++) begin
          index[node][bit_index] = valid[2*node] ? index[2*node][bit_index] : index[2*node+1][bit_index];
        end
        valid[node] = valid[2*node] | valid[2*node+1];
      end
    end
    return index[0];
  endfunction

  // round-robin drain
  // a port takes the first staged slot after the one it read last, or the
  // first staged slot when none lies after it: the lowest set bit of the
  // staged slots after the last read, with all staged slots above them
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        staged_after[port][slot] = staged_mask[port][slot] & (5'(slot) > last_slot_q[port]);
      end
      first_index[port] = lowest_set({staged_mask[port], staged_after[port]});
      first_slot[port] = first_index[port][4:0];
    end
  end

  // one read a cycle, alternating while both ports want one
  assign read_port[0] = read_want[0] & (~read_want[1] | ~read_turn);
  assign read_port[1] = read_want[1] & (~read_want[0] | read_turn);

  assign read_enable = |read_port;
  assign next_slot   = read_port[1] ? first_slot[1] : first_slot[0];
  assign read_addr   = {next_slot, read_port[1]};

  // the crossbar admits at most one write a cycle for the pair
  assign write_enable = |write_port;
  assign write_addr   = write_port[1] ? {write_slot[1], 1'b1} : {write_slot[0], 1'b0};
  assign write_data   = write_port[1] ? write_payload[1] : write_payload[0];

  ofb_staging_ram u_ram (
    .clk         (clk),
    .write_enable(write_enable),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  // compare per slot rather than shift, because a shift by an unknown slot spreads X in four-state simulation
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        read_bits[port][slot] = read_port[port] & (first_slot[port] == 5'(slot));
        write_bits[port][slot] = write_port[port] & (write_slot[port] == 5'(slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      staged_mask <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        staged_mask[port] <= (staged_mask[port] & ~read_bits[port]) | write_bits[port];
      end
    end
  end

  // whether a port has a staged slot, held in a register of its own so that
  // the crossbar's admission does not wait for the OR of 32 mask bits. A read
  // clears one staged slot and a write sets one, so after a read some slot
  // stays staged only if the mask held two or more.
  function automatic logic several_set(input logic [31:0] bits);
    logic [31:0] any;
    logic [31:0] two;
    any = bits;
    two = '0;
    for (int level = 1; level <= 5; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        two[node] = two[2*node] | two[2*node+1] | (any[2*node] & any[2*node+1]);
        any[node] = any[2*node] | any[2*node+1];
      end
    end
    return two[0];
  endfunction

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      staged_several[port] = several_set(staged_mask[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      staged_any_q <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        staged_any_q[port] <= write_port[port] | (read_port[port] ? staged_several[port] : staged_any_q[port]);
      end
    end
  end

  // judged from the first reset on, since the state before it is arbitrary
  staged_any_matches: assert property (@(posedge clk) disable iff (reset)
    $past(reset || staged_any_q == {|staged_mask[1], |staged_mask[0]})
    |-> staged_any_q == {|staged_mask[1], |staged_mask[0]});

  // slot read last, 31 after reset so that the first search starts at slot 0
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (reset) begin
        last_slot_q[port] <= 5'd31;
      end else if (read_port[port]) begin
        last_slot_q[port] <= first_slot[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_turn <= 1'b0;
      read_valid <= '0;
    end else begin
      if (read_port[0]) begin
        read_turn <= 1'b1;
      end else if (read_port[1]) begin
        read_turn <= 1'b0;
      end
      read_valid <= read_port;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_slot <= next_slot;
    end
  end

endmodule
