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
  logic [1:0][4:0]  last_slot_q;
  logic [1:0][31:0] staged_after;
  logic [1:0]       after_any;
  logic [1:0][4:0]  first_after;
  logic [1:0][4:0]  first_staged;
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
      staged_any[port] = |staged_mask[port];
      // a flit already on its way to the collector register holds one credit not yet counted
      has_credit[port] = (read_valid[port] | deliver_valid[port]) ? credit_above_one[port]
                                                                  : credit_above_zero[port];
      read_want[port] = staged_any[port] & has_credit[port] & ~clear;
    end
  end

  // round-robin drain
  // a port takes the first staged slot after the one it read last, or the
  // first staged slot when none lies after it
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        staged_after[port][slot] = staged_mask[port][slot] & (5'(slot) > last_slot_q[port]);
      end
      after_any[port] = |staged_after[port];
      first_after[port] = '0;
      first_staged[port] = '0;
      for (int slot = 31; slot >= 0; slot--) begin
        if (staged_after[port][slot]) begin
          first_after[port] = 5'(slot);
        end
        if (staged_mask[port][slot]) begin
          first_staged[port] = 5'(slot);
        end
      end
      first_slot[port] = after_any[port] ? first_after[port] : first_staged[port];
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
