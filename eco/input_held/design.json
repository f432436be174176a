{
  "top": "flinders_cov",
  "files": [
    "build/held_src/rtl/flinders_pkg.sv",
    "build/held_src/rtl/clock_gate.sv",
    "build/held_src/rtl/sync_2ff.sv",
    "build/held_src/rtl/reset_sync.sv",
    "build/held_src/rtl/sram_2p_256x32.sv",
    "build/held_src/rtl/sram_1p_256x64.sv",
    "build/held_src/rtl/sram_1p_256x32.sv",
    "build/held_src/rtl/snapshot_buffer.sv",
    "build/held_src/rtl/issue_sequencer.sv",
    "build/held_src/rtl/product_lane.sv",
    "build/held_src/rtl/scatter_bank.sv",
    "build/held_src/rtl/accumulation.sv",
    "build/held_src/rtl/scaler_multiply.sv",
    "build/held_src/rtl/scaler.sv",
    "build/held_src/rtl/readout.sv",
    "build/held_src/rtl/matrix_stream.sv",
    "build/held_src/rtl/control_ring.sv",
    "build/held_src/rtl/core_control.sv",
    "build/held_src/rtl/flinders_cov.sv"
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
      "build/held_src/tb/flinders_cov_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=held_workload",
      "+test=held_resets",
      "+test=ring_reset",
      "+test=control",
      "+test=bank_spacing",
      "+test=bank_reset",
      "+test=status_saturation",
      "+test=status_same_lag",
      "+test=status_weight_port",
      "+test=status_output",
      "+test=status_sum",
      "+test=status_clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/held_src/model/flinders_model.py",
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
