module ofb_src_port #(
  parameter int SOURCE = 0
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [71:0] src_data,
  input  logic        src_valid,
  output logic        src_ready,

  input  logic [7:0]  lane_mask,
  input  logic        local_grant,
  input  logic        take,

  input  logic        resend_load,
  input  logic [80:0] resend_word,
  input  logic        resend_active,

  output logic        ready,
  output logic        offer_valid,
  output logic        offer_resend,
  output logic [80:0] offer_word
);

  logic        open_q;
  logic        moved_q;
  logic        ready_q;
  logic        input_valid_q;
  logic [80:0] input_word_q;
  logic [8:0]  input_parity;
  logic        resend_valid_q;
  logic [80:0] resend_word_q;
  logic        resend_hold_q;
  logic        input_offer;
  logic        input_taken;
  logic        transfer;
  logic        ready_next;

  // mapped lane is up and the map is settled
  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      moved_q <= 1'b0;
    end else begin
      open_q <= |lane_mask;
      moved_q <= |(lane_mask & ~(8'd1 << SOURCE));
    end
  end

  // ready for the next cycle
  // the local lane grants a flit that may still arrive, so a lane with
  // credit takes one flit a cycle
  // Otherwise a source on its own lane gets ready only once the input
  // register is certain to be empty. A moved source's ready stays high while
  // no transfer fills the register and it is empty or its word leaves,
  // because a source may withdraw an offer, and a ready that fell in every
  // cycle after one that took nothing could miss every offer.
  assign transfer = src_valid & ready_q;
  assign ready_next = open_q & ~resend_active
                    & (local_grant | ((moved_q ? ~transfer : ~ready_q) & (~input_valid_q | input_taken)));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // the port accepts nothing from the edge at which reset asserts
  assign src_ready = ready_q & ~reset;
  assign ready = ready_q;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_q <= 1'b0;
    end else if (transfer) begin
      input_valid_q <= 1'b1;
    end else if (input_taken) begin
      input_valid_q <= 1'b0;
    end
  end

  // byte parity for the replay memory, taken at the input
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      input_parity[i] = ^src_data[8*i +: 8];
    end
  end

  // The data registers load whenever the port is ready, with src_valid high
  // or low. While the port is ready the register holds no word that stays
  // untaken: src_valid may rise in any cycle and a transfer overwrites the
  // register, so a ready port whose word could stay would lose it. A load
  // without a transfer therefore overwrites only an empty or departing word,
  // and input_valid_q says whether the new one counts. src_valid then
  // reaches input_valid_q alone and not the load enable of the 81 data
  // registers, which was the worst setup path of the top's sign-off in run
  // 017 (from src_valid_2).
  always_ff @(posedge clk) begin
    if (ready_q) begin
      input_word_q <= {input_parity, src_data};
    end
  end

  // resend of this source's down lane
  always_ff @(posedge clk) begin
    if (reset) begin
      resend_valid_q <= 1'b0;
    end else if (resend_load) begin
      resend_valid_q <= 1'b1;
    end else if (take & offer_resend) begin
      resend_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resend_load) begin
      resend_word_q <= resend_word;
    end
  end

  // hold during the down lane's resend
  // The input word is newer than every resent entry, so it waits from the
  // start of the resend until its last word has joined the chain, gaps
  // between resend words included. The hold is registered to keep the
  // replay controller's compare off the allocator's paths, and it rises
  // well before the new source map lets the port join the chain.
  always_ff @(posedge clk) begin
    if (reset) begin
      resend_hold_q <= 1'b0;
    end else begin
      resend_hold_q <= resend_active;
    end
  end

  // offer to the crossbar, resend first
  assign input_offer = input_valid_q & ~resend_hold_q;
  assign input_taken = take & input_offer & ~resend_valid_q;
  assign offer_valid = resend_valid_q | input_offer;
  assign offer_resend = resend_valid_q;
  assign offer_word = resend_valid_q ? resend_word_q : input_word_q;

endmodule
