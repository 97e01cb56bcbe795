module ofb_tx_out (
  input  logic        clk,
  input  logic        reset,
  input  logic [6:0]  repair_position,
  input  logic        fifo_empty,
  input  logic [89:0] fifo_word,
  output logic        fifo_read,
  output logic [87:0] tx_data,
  output logic        tx_valid,
  output logic        tx_spare
);

  localparam int WIRES = 90;
  localparam logic [6:0] FIRST_SPARE = 7'd89;

  logic [6:0]       repair_seen;
  logic [WIRES-1:0] keep_q;
  logic [WIRES-2:0] gap_q;
  logic [WIRES-1:0] shifted;
  logic [WIRES-1:0] wires_q;

  // repair position is static while the lane is up
  ofb_sync_bus #(.WIDTH(7)) u_repair_sync (
    .clk     (clk),
    .in_async(repair_position),
    .out_sync(repair_seen)
  );

  always_ff @(posedge clk) begin
    for (int wire_index = 0; wire_index < WIRES; wire_index++) begin
      keep_q[wire_index] <= (repair_seen >= FIRST_SPARE) || (7'(wire_index) < repair_seen);
    end
    for (int wire_index = 0; wire_index < WIRES - 1; wire_index++) begin
      gap_q[wire_index] <= 7'(wire_index) == repair_seen;
    end
  end

  // spare-wire shift
  always_comb begin
    shifted[0] = keep_q[0] && fifo_word[0];
    shifted[WIRES-1] = keep_q[WIRES-1] ? fifo_word[WIRES-1] : fifo_word[WIRES-2];
    for (int wire_index = 1; wire_index < WIRES - 1; wire_index++) begin
      if (keep_q[wire_index]) begin
        shifted[wire_index] = fifo_word[wire_index];
      end else if (gap_q[wire_index]) begin
        shifted[wire_index] = 1'b0;
      end else begin
        shifted[wire_index] = fifo_word[wire_index-1];
      end
    end
  end

  // an empty FIFO or a reset sends the all-zero idle word
  assign fifo_read = !fifo_empty && !reset;

  always_ff @(posedge clk) begin
    if (reset || !fifo_read) begin
      wires_q <= '0;
    end else begin
      wires_q <= shifted;
    end
  end

  assign tx_data = wires_q[87:0];
  assign tx_valid = wires_q[88];
  assign tx_spare = wires_q[89];

endmodule
