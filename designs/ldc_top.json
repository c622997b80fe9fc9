{
  "top": "ldc_top",
  "files": [
    "rtl/ldc_pkg.sv",
    "rtl/ldc_sram_256x64.sv",
    "rtl/ldc_clock_gate.sv",
    "rtl/ldc_booth_rows.sv",
    "rtl/ldc_csa_tree.sv",
    "rtl/ldc_mul2.sv",
    "rtl/ldc_kernel_weights.sv",
    "rtl/ldc_lane_front.sv",
    "rtl/ldc_lane_horner.sv",
    "rtl/ldc_lane_filter.sv",
    "rtl/ldc_lane_bank_queue.sv",
    "rtl/ldc_lane_slot_table.sv",
    "rtl/ldc_lane_cache.sv",
    "rtl/ldc_lane_issue.sv",
    "rtl/ldc_lane.sv",
    "rtl/ldc_sram_256x128.sv",
    "rtl/ldc_sram_256x32.sv",
    "rtl/ldc_sync2.sv",
    "rtl/ldc_reset_sync.sv",
    "rtl/ldc_cdc_handshake.sv",
    "rtl/ldc_apb_regs.sv",
    "rtl/ldc_gaze_capture.sv",
    "rtl/ldc_map_mul.sv",
    "rtl/ldc_map_unit.sv",
    "rtl/ldc_planner.sv",
    "rtl/ldc_fitter.sv",
    "rtl/ldc_fetch.sv",
    "rtl/ldc_axi_master.sv",
    "rtl/ldc_broadcaster.sv",
    "rtl/ldc_merge_latency.sv",
    "rtl/ldc_merge.sv",
    "rtl/ldc_frame_ctrl.sv",
    "rtl/ldc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldc_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/ldc_tb_pkg.sv",
      "tb/ldc_tb_axi.sv",
      "tb/ldc_tb_apb.sv",
      "tb/ldc_tb_gaze.sv",
      "tb/ldc_tb_sink.sv",
      "tb/ldc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=top_edge",
      "+test=rst_core +seed=1",
      "+test=rst_apb +seed=1",
      "+test=backpressure +seed=2",
      "+test=axi +seed=3",
      "+test=apb_cal +seed=4",
      "+test=edges,planner_window",
      "+test=model_cases,slot_ring,line_end_limit,falling_ring +seed=5",
      "+test=gated_reset,resize",
      "+test=frame_sync +seed=6",
      "+test=cdc_resets,aborted_load,presetn_start +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldc_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "ldc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldc_top.config.mk",
    "sdc": [
      "constraints/ldc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Electronic Image Correction for Projection Displays"
    ]
  }
}
