module ofb_recv_xbar (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic [7:0][7:0]  head_request,
  input  logic [7:0][71:0] head_flit,
  output logic [7:0]       pop,
  input  logic [7:0]       staged_any,
  input  logic [7:0]       read_valid,
  input  logic [7:0]       credit_above_zero,
  input  logic [7:0]       credit_above_one,
  output logic [7:0]       deliver_valid,
  output logic [7:0]       stage_valid,
  output logic [7:0][71:0] flit
);

  // detour chain, one stage a column, westbound, with a wrap pipe from
  // column 0 back to column 7
  logic [7:0]       chain_valid_q;
  logic [7:0][71:0] chain_flit_q;
  logic [1:0]       wrap_valid_q;
  logic [1:0][71:0] wrap_flit_q;
  logic [7:0]       join_turn_q;

  // detour turn, decided at the center from registered requests
  logic [7:0]       want_mid_q;
  logic [7:0]       turn_q;
  logic [7:0]       holder_mid_q;
  logic [7:0]       holder_q;

  logic [7:0]       port_turn_q;
  logic [3:0]       write_turn;

  logic [7:0]       landed;
  logic [7:0]       chain_free;
  logic [7:0]       relay_want;
  logic [7:0]       insert_want;
  logic [7:0]       join_relay;
  logic [7:0]       join_insert;
  logic [7:0]       relay_out;
  logic [7:0]       inserted;
  logic [1:0]       wrap_advance;

  logic [7:0]       own_request;
  logic [7:0]       detour_request;
  logic [7:0]       any_request;
  logic [7:0]       grant_own;
  logic [7:0]       grant_detour;
  logic [7:0]       has_credit;
  logic [7:0]       stage_want;
  logic [7:0]       stage_admit;
  logic [7:0]       deliver_admit;
  logic [7:0]       admit;
  logic [7:0]       take_detour;
  logic [7:0][71:0] selected;

  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [2:0] index;
    round_robin = 8'd0;
    for (int step = 8; step >= 1; step--) begin
      index = last + 3'(step);
      if (request[index]) begin
        round_robin = 8'd0;
        round_robin[index] = 1'b1;
      end
    end
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    encode = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (one_hot[i]) begin
        encode = 3'(i);
      end
    end
  endfunction

  // a queue head for its own port asks that port directly, and a head for
  // any other port leaves the queue on the chain
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      own_request[column] = head_request[column][column];
      insert_want[column] = |(head_request[column] & ~(8'd1 << column)) & ~clear & ~reset;
      landed[column] = chain_valid_q[column] & (chain_flit_q[column][66:64] == 3'(column));
      relay_want[column] = chain_valid_q[column] & ~landed[column] & ~clear;
      chain_free[column] = ~chain_valid_q[column] | take_detour[column];
    end

    // queue c joins the chain at stage c - 1, queue 0 at the wrap pipe
    // A queue joins only while the stage behind its entry is free too, so
    // the ring through the wrap pipe never fills and cannot lock up.
    for (int column = 0; column < 8; column++) begin
      if (column == 0) begin
        join_relay[column] = relay_want[0] & ~wrap_valid_q[0];
        join_insert[column] = insert_want[0] & ~wrap_valid_q[0] & chain_free[0];
      end else begin
        join_relay[column] = relay_want[column] & chain_free[column - 1];
        join_insert[column] = insert_want[column] & chain_free[column - 1] & chain_free[column];
      end
      if (join_relay[column] && join_insert[column]) begin
        relay_out[column] = ~join_turn_q[column];
        inserted[column] = join_turn_q[column];
      end else begin
        relay_out[column] = join_relay[column];
        inserted[column] = join_insert[column];
      end
    end

    wrap_advance[0] = wrap_valid_q[0] & ~wrap_valid_q[1] & ~clear;
    wrap_advance[1] = wrap_valid_q[1] & chain_free[7] & ~clear;
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      if (reset) begin
        join_turn_q[column] <= 1'b0;
      end else if (join_relay[column] && join_insert[column]) begin
        join_turn_q[column] <= relay_out[column];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      if (reset || clear) begin
        chain_valid_q[column] <= 1'b0;
      end else if (column == 7 ? wrap_advance[1] : (relay_out[column + 1] | inserted[column + 1])) begin
        chain_valid_q[column] <= 1'b1;
      end else if (take_detour[column] | relay_out[column]) begin
        chain_valid_q[column] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      if (column == 7) begin
        if (wrap_advance[1]) begin
          chain_flit_q[column] <= wrap_flit_q[1];
        end
      end else if (relay_out[column + 1]) begin
        chain_flit_q[column] <= chain_flit_q[column + 1];
      end else if (inserted[column + 1]) begin
        chain_flit_q[column] <= head_flit[column + 1];
      end
    end
  end

  // wrap pipe, two stages over the width of the block
  // Its hops are a third of the width, a little over two columns, but they
  // carry no logic.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      wrap_valid_q <= '0;
    end else begin
      wrap_valid_q[0] <= relay_out[0] | inserted[0] | (wrap_valid_q[0] & ~wrap_advance[0]);
      wrap_valid_q[1] <= wrap_advance[0] | (wrap_valid_q[1] & ~wrap_advance[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (relay_out[0]) begin
      wrap_flit_q[0] <= chain_flit_q[0];
    end else if (inserted[0]) begin
      wrap_flit_q[0] <= head_flit[0];
    end
    for (int stage = 1; stage < 2; stage++) begin
      if (wrap_advance[stage - 1]) begin
        wrap_flit_q[stage] <= wrap_flit_q[stage - 1];
      end
    end
  end

  // detour turn
  // requests reach the center and the turn reaches the ports through a
  // register at mid-span each way, so every port sees the same turn
  always_ff @(posedge clk) begin
    if (reset) begin
      want_mid_q <= 8'd0;
      turn_q <= 8'd0;
      holder_mid_q <= 8'd0;
      holder_q <= 8'd0;
    end else begin
      want_mid_q <= landed & ~take_detour;
      if (|want_mid_q) begin
        turn_q <= round_robin(want_mid_q, encode(turn_q));
      end
      holder_mid_q <= turn_q;
      holder_q <= holder_mid_q;
    end
  end

  // own queue or detour, in turn when both ask
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      detour_request[port] = landed[port] & holder_q[port];
      any_request[port] = own_request[port] | detour_request[port];
      grant_detour[port] = detour_request[port] & (~own_request[port] | ~port_turn_q[port]);
      grant_own[port] = own_request[port] & ~grant_detour[port];
    end
  end

  // admission
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      // a flit in stage B or a staged read arriving now holds one credit not yet counted
      has_credit[port] = (deliver_valid[port] | read_valid[port]) ? credit_above_one[port]
                                                                  : credit_above_zero[port];
      stage_want[port] = any_request[port] & ~has_credit[port];
      deliver_admit[port] = any_request[port] & has_credit[port] & ~staged_any[port]
                          & ~stage_valid[port] & ~clear & ~reset;
    end
    for (int pair = 0; pair < 4; pair++) begin
      stage_admit[2*pair] = stage_want[2*pair] & ~clear & ~reset
                          & (~stage_want[2*pair+1] | ~write_turn[pair]);
      stage_admit[2*pair+1] = stage_want[2*pair+1] & ~clear & ~reset
                            & (~stage_want[2*pair] | write_turn[pair]);
    end
    admit = deliver_admit | stage_admit;
    take_detour = grant_detour & admit;
    pop = (grant_own & admit) | inserted;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_turn_q <= '0;
      write_turn <= '0;
      deliver_valid <= '0;
      stage_valid <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (admit[port] && own_request[port] && detour_request[port]) begin
          port_turn_q[port] <= grant_detour[port];
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (stage_admit[2*pair]) begin
          write_turn[pair] <= 1'b1;
        end else if (stage_admit[2*pair+1]) begin
          write_turn[pair] <= 1'b0;
        end
      end
      deliver_valid <= deliver_admit;
      stage_valid <= stage_admit;
    end
  end

  // stage B registers, own queue or the flit landed in this column
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      selected[port] = grant_detour[port] ? chain_flit_q[port] : head_flit[port];
    end
  end

  // loaded on any request, which keeps clear and the credit checks off the data enables
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (any_request[port]) begin
        flit[port] <= selected[port];
      end
    end
  end

endmodule
