module ofb_recv_path
  import ofb_pkg::*;
(
  input  logic             clk,
  input  logic             clk_stage,
  input  logic             reset,
  input  logic             clear,
  input  logic [7:0]       lane_recv_valid,
  input  logic [7:0][71:0] lane_recv_flit,
  output logic [7:0]       lane_recv_take,
  output logic [7:0]       queue_empty,
  output logic [7:0][71:0] col_data,
  output logic [7:0]       col_valid,
  input  logic [7:0]       col_credit,
  output logic [4:0]       wake_slot,
  output logic             wake_valid
);

  logic [7:0][7:0]  head_request;
  logic [7:0][71:0] head_flit;
  logic [7:0]       pop;

  logic [7:0]       deliver_valid;
  logic [7:0]       stage_valid;
  logic [7:0][71:0] flit;
  logic [7:0][4:0]  flit_slot;
  logic [7:0]       stale;

  logic [7:0]       staged_any;
  logic [7:0]       read_valid;
  logic [3:0][4:0]  read_slot;
  logic [3:0][63:0] read_data;
  logic [7:0][4:0]  port_read_slot;

  logic [7:0]       credit_above_zero;
  logic [7:0]       credit_above_one;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      flit_slot[port] = flit[port][71:67];
      port_read_slot[port] = read_slot[port / 2];
    end
  end

  // receive queues, one above each lane
  ofb_recv_queue u_queue_0 (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .push_valid  (lane_recv_valid[0]),
    .push_flit   (lane_recv_flit[0]),
    .pop         (pop[0]),
    .head_request(head_request[0]),
    .head_flit   (head_flit[0]),
    .take        (lane_recv_take[0]),
    .empty       (queue_empty[0])
  );

  ofb_recv_queue u_queue_1 (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .push_valid  (lane_recv_valid[1]),
    .push_flit   (lane_recv_flit[1]),
    .pop         (pop[1]),
    .head_request(head_request[1]),
    .head_flit   (head_flit[1]),
    .take        (lane_recv_take[1]),
    .empty       (queue_empty[1])
  );

  ofb_recv_queue u_queue_2 (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .push_valid  (lane_recv_valid[2]),
    .push_flit   (lane_recv_flit[2]),
    .pop         (pop[2]),
    .head_request(head_request[2]),
    .head_flit   (head_flit[2]),
    .take        (lane_recv_take[2]),
    .empty       (queue_empty[2])
  );

  ofb_recv_queue u_queue_3 (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .push_valid  (lane_recv_valid[3]),
    .push_flit   (lane_recv_flit[3]),
    .pop         (pop[3]),
    .head_request(head_request[3]),
    .head_flit   (head_flit[3]),
    .take        (lane_recv_take[3]),
    .empty       (queue_empty[3])
  );

  ofb_recv_queue u_queue_4 (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .push_valid  (lane_recv_valid[4]),
    .push_flit   (lane_recv_flit[4]),
    .pop         (pop[4]),
    .head_request(head_request[4]),
    .head_flit   (head_flit[4]),
    .take        (lane_recv_take[4]),
    .empty       (queue_empty[4])
  );

  ofb_recv_queue u_queue_5 (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .push_valid  (lane_recv_valid[5]),
    .push_flit   (lane_recv_flit[5]),
    .pop         (pop[5]),
    .head_request(head_request[5]),
    .head_flit   (head_flit[5]),
    .take        (lane_recv_take[5]),
    .empty       (queue_empty[5])
  );

  ofb_recv_queue u_queue_6 (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .push_valid  (lane_recv_valid[6]),
    .push_flit   (lane_recv_flit[6]),
    .pop         (pop[6]),
    .head_request(head_request[6]),
    .head_flit   (head_flit[6]),
    .take        (lane_recv_take[6]),
    .empty       (queue_empty[6])
  );

  ofb_recv_queue u_queue_7 (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .push_valid  (lane_recv_valid[7]),
    .push_flit   (lane_recv_flit[7]),
    .pop         (pop[7]),
    .head_request(head_request[7]),
    .head_flit   (head_flit[7]),
    .take        (lane_recv_take[7]),
    .empty       (queue_empty[7])
  );

  // stage A
  ofb_recv_xbar u_xbar (
    .clk              (clk),
    .reset            (reset),
    .clear            (clear),
    .head_request     (head_request),
    .head_flit        (head_flit),
    .pop              (pop),
    .staged_any       (staged_any),
    .read_valid       (read_valid),
    .credit_above_zero(credit_above_zero),
    .credit_above_one (credit_above_one),
    .deliver_valid    (deliver_valid),
    .stage_valid      (stage_valid),
    .flit             (flit)
  );

  // stage B
  ofb_scoreboard u_scoreboard (
    .clk          (clk_stage),
    .reset        (reset),
    .clear        (clear),
    .deliver_valid(deliver_valid),
    .stage_valid  (stage_valid),
    .flit_slot    (flit_slot),
    .read_valid   (read_valid),
    .read_slot    (port_read_slot),
    .stale        (stale),
    .wake_slot    (wake_slot),
    .wake_valid   (wake_valid)
  );

  // staging, one memory for each port pair
  ofb_staging u_staging_0 (
    .clk              (clk_stage),
    .reset            (reset),
    .clear            (clear),
    .write_valid      (stage_valid[1:0]),
    .write_stale      (stale[1:0]),
    .write_slot       ({flit_slot[1], flit_slot[0]}),
    .write_payload    ({flit[1][63:0], flit[0][63:0]}),
    .deliver_valid    (deliver_valid[1:0]),
    .credit_above_zero(credit_above_zero[1:0]),
    .credit_above_one (credit_above_one[1:0]),
    .staged_any       (staged_any[1:0]),
    .read_valid       (read_valid[1:0]),
    .read_slot        (read_slot[0]),
    .read_data        (read_data[0])
  );

  ofb_staging u_staging_1 (
    .clk              (clk_stage),
    .reset            (reset),
    .clear            (clear),
    .write_valid      (stage_valid[3:2]),
    .write_stale      (stale[3:2]),
    .write_slot       ({flit_slot[3], flit_slot[2]}),
    .write_payload    ({flit[3][63:0], flit[2][63:0]}),
    .deliver_valid    (deliver_valid[3:2]),
    .credit_above_zero(credit_above_zero[3:2]),
    .credit_above_one (credit_above_one[3:2]),
    .staged_any       (staged_any[3:2]),
    .read_valid       (read_valid[3:2]),
    .read_slot        (read_slot[1]),
    .read_data        (read_data[1])
  );

  ofb_staging u_staging_2 (
    .clk              (clk_stage),
    .reset            (reset),
    .clear            (clear),
    .write_valid      (stage_valid[5:4]),
    .write_stale      (stale[5:4]),
    .write_slot       ({flit_slot[5], flit_slot[4]}),
    .write_payload    ({flit[5][63:0], flit[4][63:0]}),
    .deliver_valid    (deliver_valid[5:4]),
    .credit_above_zero(credit_above_zero[5:4]),
    .credit_above_one (credit_above_one[5:4]),
    .staged_any       (staged_any[5:4]),
    .read_valid       (read_valid[5:4]),
    .read_slot        (read_slot[2]),
    .read_data        (read_data[2])
  );

  ofb_staging u_staging_3 (
    .clk              (clk_stage),
    .reset            (reset),
    .clear            (clear),
    .write_valid      (stage_valid[7:6]),
    .write_stale      (stale[7:6]),
    .write_slot       ({flit_slot[7], flit_slot[6]}),
    .write_payload    ({flit[7][63:0], flit[6][63:0]}),
    .deliver_valid    (deliver_valid[7:6]),
    .credit_above_zero(credit_above_zero[7:6]),
    .credit_above_one (credit_above_one[7:6]),
    .staged_any       (staged_any[7:6]),
    .read_valid       (read_valid[7:6]),
    .read_slot        (read_slot[3]),
    .read_data        (read_data[3])
  );

  // stage C, one collector port above each lane
  ofb_col_port u_col_0 (
    .clk              (clk),
    .reset            (reset),
    .clear            (clear),
    .deliver_valid    (deliver_valid[0]),
    .deliver_stale    (stale[0]),
    .deliver_flit     (flit[0]),
    .read_valid       (read_valid[0]),
    .read_flit        ({read_slot[0], 3'd0, read_data[0]}),
    .credit_above_zero(credit_above_zero[0]),
    .credit_above_one (credit_above_one[0]),
    .col_data         (col_data[0]),
    .col_valid        (col_valid[0]),
    .col_credit       (col_credit[0])
  );

  ofb_col_port u_col_1 (
    .clk              (clk),
    .reset            (reset),
    .clear            (clear),
    .deliver_valid    (deliver_valid[1]),
    .deliver_stale    (stale[1]),
    .deliver_flit     (flit[1]),
    .read_valid       (read_valid[1]),
    .read_flit        ({read_slot[0], 3'd1, read_data[0]}),
    .credit_above_zero(credit_above_zero[1]),
    .credit_above_one (credit_above_one[1]),
    .col_data         (col_data[1]),
    .col_valid        (col_valid[1]),
    .col_credit       (col_credit[1])
  );

  ofb_col_port u_col_2 (
    .clk              (clk),
    .reset            (reset),
    .clear            (clear),
    .deliver_valid    (deliver_valid[2]),
    .deliver_stale    (stale[2]),
    .deliver_flit     (flit[2]),
    .read_valid       (read_valid[2]),
    .read_flit        ({read_slot[1], 3'd2, read_data[1]}),
    .credit_above_zero(credit_above_zero[2]),
    .credit_above_one (credit_above_one[2]),
    .col_data         (col_data[2]),
    .col_valid        (col_valid[2]),
    .col_credit       (col_credit[2])
  );

  ofb_col_port u_col_3 (
    .clk              (clk),
    .reset            (reset),
    .clear            (clear),
    .deliver_valid    (deliver_valid[3]),
    .deliver_stale    (stale[3]),
    .deliver_flit     (flit[3]),
    .read_valid       (read_valid[3]),
    .read_flit        ({read_slot[1], 3'd3, read_data[1]}),
    .credit_above_zero(credit_above_zero[3]),
    .credit_above_one (credit_above_one[3]),
    .col_data         (col_data[3]),
    .col_valid        (col_valid[3]),
    .col_credit       (col_credit[3])
  );

  ofb_col_port u_col_4 (
    .clk              (clk),
    .reset            (reset),
    .clear            (clear),
    .deliver_valid    (deliver_valid[4]),
    .deliver_stale    (stale[4]),
    .deliver_flit     (flit[4]),
    .read_valid       (read_valid[4]),
    .read_flit        ({read_slot[2], 3'd4, read_data[2]}),
    .credit_above_zero(credit_above_zero[4]),
    .credit_above_one (credit_above_one[4]),
    .col_data         (col_data[4]),
    .col_valid        (col_valid[4]),
    .col_credit       (col_credit[4])
  );

  ofb_col_port u_col_5 (
    .clk              (clk),
    .reset            (reset),
    .clear            (clear),
    .deliver_valid    (deliver_valid[5]),
    .deliver_stale    (stale[5]),
    .deliver_flit     (flit[5]),
    .read_valid       (read_valid[5]),
    .read_flit        ({read_slot[2], 3'd5, read_data[2]}),
    .credit_above_zero(credit_above_zero[5]),
    .credit_above_one (credit_above_one[5]),
    .col_data         (col_data[5]),
    .col_valid        (col_valid[5]),
    .col_credit       (col_credit[5])
  );

  ofb_col_port u_col_6 (
    .clk              (clk),
    .reset            (reset),
    .clear            (clear),
    .deliver_valid    (deliver_valid[6]),
    .deliver_stale    (stale[6]),
    .deliver_flit     (flit[6]),
    .read_valid       (read_valid[6]),
    .read_flit        ({read_slot[3], 3'd6, read_data[3]}),
    .credit_above_zero(credit_above_zero[6]),
    .credit_above_one (credit_above_one[6]),
    .col_data         (col_data[6]),
    .col_valid        (col_valid[6]),
    .col_credit       (col_credit[6])
  );

  ofb_col_port u_col_7 (
    .clk              (clk),
    .reset            (reset),
    .clear            (clear),
    .deliver_valid    (deliver_valid[7]),
    .deliver_stale    (stale[7]),
    .deliver_flit     (flit[7]),
    .read_valid       (read_valid[7]),
    .read_flit        ({read_slot[3], 3'd7, read_data[3]}),
    .credit_above_zero(credit_above_zero[7]),
    .credit_above_one (credit_above_one[7]),
    .col_data         (col_data[7]),
    .col_valid        (col_valid[7]),
    .col_credit       (col_credit[7])
  );

endmodule
