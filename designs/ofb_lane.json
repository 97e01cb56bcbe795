{
  "top": "ofb_lane",
  "files": [
    "rtl/ofb_pkg.sv",
    "rtl/ofb_sync2.sv",
    "rtl/ofb_sync_bus.sv",
    "rtl/ofb_reset_sync.sv",
    "rtl/ofb_clock_mux.sv",
    "rtl/ofb_mailbox.sv",
    "rtl/ofb_crc16.sv",
    "rtl/ofb_tx_frame.sv",
    "rtl/ofb_tx_fifo.sv",
    "rtl/ofb_tx_out.sv",
    "rtl/ofb_rx_capture.sv",
    "rtl/ofb_skid_buffer.sv",
    "rtl/ofb_link_ctrl.sv",
    "rtl/ofb_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_tx",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_rx",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lane_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofb_tb",
    "files": [
      "rtl/ofb_clock_gate.sv",
      "rtl/ofb_replay_ram.sv",
      "rtl/ofb_staging_ram.sv",
      "rtl/ofb_clock_trunk.sv",
      "rtl/ofb_src_port.sv",
      "rtl/ofb_send_alloc.sv",
      "rtl/ofb_replay_ctrl.sv",
      "rtl/ofb_lane_ctrl.sv",
      "rtl/ofb_recv_queue.sv",
      "rtl/ofb_recv_xbar.sv",
      "rtl/ofb_scoreboard.sv",
      "rtl/ofb_staging.sv",
      "rtl/ofb_col_port.sv",
      "rtl/ofb_recv_path.sv",
      "rtl/ofb_top.sv",
      "tb/ofb_tb_pkg.sv",
      "tb/ofb_link_channel.sv",
      "tb/ofb_far_lane.sv",
      "tb/ofb_far_die.sv",
      "tb/ofb_collectors.sv",
      "tb/ofb_ref_model.sv",
      "tb/ofb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=errors",
      "+test=lane_down",
      "+test=repair",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_rx",
      "+test=reset_min +seed=1",
      "+test=reopen",
      "+test=early_lane_up",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofb_lane/settings.tcl",
    "sdc": [
      "constraints/ofb_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
