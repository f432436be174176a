{
  "top": "flinders_cov",
  "files": [
    "rtl/flinders_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/snapshot_buffer.sv",
    "rtl/issue_sequencer.sv",
    "rtl/product_lane.sv",
    "rtl/scatter_bank.sv",
    "rtl/accumulation.sv",
    "rtl/scaler_multiply.sv",
    "rtl/scaler.sv",
    "rtl/readout.sv",
    "rtl/matrix_stream.sv",
    "rtl/control_ring.sv",
    "rtl/core_control.sv",
    "rtl/flinders_cov.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flinders_cov_tb",
    "files": [
      "tb/flinders_cov_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=same_lag",
      "+test=resets",
      "+test=ring_reset",
      "+test=control",
      "+test=saturation",
      "+test=bank_spacing",
      "+test=bank_reset",
      "+test=weight_port"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/flinders_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "JTAG - A technical overview and Timing"
    ]
  }
}
