module ofb_recv_xbar (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic [7:0][7:0]  head_request,
  input  logic [7:0][7:0]  next_request,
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

  logic [7:0][7:0]  request;
  logic [7:0][7:0]  grant;
  logic [7:0][7:0]  priority_mask;
  logic [7:0]       any_request;
  logic [7:0]       has_credit;
  logic [7:0]       stage_want;
  logic [7:0]       stage_admit;
  logic [7:0]       deliver_admit;
  logic [7:0]       admit;
  logic [3:0]       write_turn;
  logic [7:0][71:0] selected;
  logic [7:0]       misplaced;
  logic [7:0]       waiting;
  logic [7:0]       detour_queue_q;
  logic [71:0]      detour_flit;

  function automatic logic [7:0] next_after(input logic [7:0] asking, input logic [7:0] current);
    logic [2:0] last;
    logic [2:0] index;
    last = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (current[i]) begin
        last = 3'(i);
      end
    end
    next_after = 8'd0;
    for (int step = 8; step >= 1; step--) begin
      index = last + 3'(step);
      if (asking[index]) begin
        next_after = 8'd0;
        next_after[index] = 1'b1;
      end
    end
  endfunction

  // each queue head asks for the port of its slice, its own port directly
  // and any other port only while its queue holds the detour
  always_comb begin
    for (int queue = 0; queue < 8; queue++) begin
      misplaced[queue] = 1'b0;
      waiting[queue] = 1'b0;
      for (int port = 0; port < 8; port++) begin
        if (port != queue) begin
          misplaced[queue] = misplaced[queue] | head_request[queue][port];
          waiting[queue] = waiting[queue] | head_request[queue][port] | next_request[queue][port];
        end
      end
    end
    for (int port = 0; port < 8; port++) begin
      for (int queue = 0; queue < 8; queue++) begin
        request[port][queue] = head_request[queue][port] & ((queue == port) | detour_queue_q[queue]);
      end
      any_request[port] = |request[port];
    end
  end

  // detour owner, round robin over the queues holding a flit for another
  // port in their first two entries
  // The owner passes the detour on once its head has had it, and keeps it
  // while only its next entry is for another port. The turn is set a cycle
  // ahead, so a turn taken from the head alone would be lost whenever an own
  // flit and a moved one alternate in a queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      detour_queue_q <= 8'd0;
    end else if (|waiting && ((detour_queue_q & misplaced) != 8'd0 || (detour_queue_q & waiting) == 8'd0)) begin
      detour_queue_q <= next_after(waiting, detour_queue_q);
    end
  end

  // round robin per collector port
  always_comb begin
    logic [7:0] ahead;
    for (int port = 0; port < 8; port++) begin
      ahead = request[port] & priority_mask[port];
      if (|ahead) begin
        grant[port] = ahead & (~ahead + 8'd1);
      end else begin
        grant[port] = request[port] & (~request[port] + 8'd1);
      end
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
  end

  // pop the granted heads
  always_comb begin
    pop = '0;
    for (int port = 0; port < 8; port++) begin
      pop = pop | (grant[port] & {8{admit[port]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '0;
      write_turn <= '0;
      deliver_valid <= '0;
      stage_valid <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (admit[port]) begin
          priority_mask[port] <= ~(grant[port] | (grant[port] - 8'd1));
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

  // crossbar into the stage B registers, own queue or the detour word
  always_comb begin
    detour_flit = '0;
    for (int queue = 0; queue < 8; queue++) begin
      detour_flit = detour_flit | (head_flit[queue] & {72{detour_queue_q[queue]}});
    end
    for (int port = 0; port < 8; port++) begin
      selected[port] = grant[port][port] ? head_flit[port] : detour_flit;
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
