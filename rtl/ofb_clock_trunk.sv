module ofb_clock_trunk (
  input  logic       clk_core,
  input  logic       clk_scan,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [7:0] lane_gate_enable,
  input  logic       replay_gate_enable,
  input  logic       stage_gate_enable,
  output logic       clk_root,
  output logic [7:0] clk_lane,
  output logic       clk_replay,
  output logic       clk_stage
);

  ofb_clock_mux u_root_mux (
    .func_clk   (clk_core),
    .scan_clk   (clk_scan),
    .select_scan(scan_mode),
    .out_clk    (clk_root)
  );

  // lane gates, west to east
  ofb_clock_gate u_gate_lane_0 (
    .clk        (clk_root),
    .enable     (lane_gate_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (clk_lane[0])
  );

  ofb_clock_gate u_gate_lane_1 (
    .clk        (clk_root),
    .enable     (lane_gate_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (clk_lane[1])
  );

  ofb_clock_gate u_gate_lane_2 (
    .clk        (clk_root),
    .enable     (lane_gate_enable[2]),
    .test_enable(scan_en),
    .gated_clk  (clk_lane[2])
  );

  ofb_clock_gate u_gate_lane_3 (
    .clk        (clk_root),
    .enable     (lane_gate_enable[3]),
    .test_enable(scan_en),
    .gated_clk  (clk_lane[3])
  );

  ofb_clock_gate u_gate_lane_4 (
    .clk        (clk_root),
    .enable     (lane_gate_enable[4]),
    .test_enable(scan_en),
    .gated_clk  (clk_lane[4])
  );

  ofb_clock_gate u_gate_lane_5 (
    .clk        (clk_root),
    .enable     (lane_gate_enable[5]),
    .test_enable(scan_en),
    .gated_clk  (clk_lane[5])
  );

  ofb_clock_gate u_gate_lane_6 (
    .clk        (clk_root),
    .enable     (lane_gate_enable[6]),
    .test_enable(scan_en),
    .gated_clk  (clk_lane[6])
  );

  ofb_clock_gate u_gate_lane_7 (
    .clk        (clk_root),
    .enable     (lane_gate_enable[7]),
    .test_enable(scan_en),
    .gated_clk  (clk_lane[7])
  );

  // central regions
  ofb_clock_gate u_gate_replay (
    .clk        (clk_root),
    .enable     (replay_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_replay)
  );

  ofb_clock_gate u_gate_stage (
    .clk        (clk_root),
    .enable     (stage_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_stage)
  );

endmodule
