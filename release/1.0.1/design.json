{
  "top": "pct_evr",
  "files": [
    "build/released/src/rtl/pct_evr_pkg.sv",
    "build/released/src/rtl/age_timer.sv",
    "build/released/src/rtl/age_marks.sv",
    "build/released/src/rtl/apb_bridge.sv",
    "build/released/src/rtl/binner.sv",
    "build/released/src/rtl/brent_kung_adder.sv",
    "build/released/src/rtl/carry_select_adder.sv",
    "build/released/src/rtl/clock_gate.sv",
    "build/released/src/rtl/clock_mux.sv",
    "build/released/src/rtl/clock_test_mux.sv",
    "build/released/src/rtl/coincidence.sv",
    "build/released/src/rtl/compressor_4to2.sv",
    "build/released/src/rtl/csr.sv",
    "build/released/src/rtl/dadda_tree.sv",
    "build/released/src/rtl/earliest_minimum.sv",
    "build/released/src/rtl/full_adder.sv",
    "build/released/src/rtl/half_adder.sv",
    "build/released/src/rtl/hit_ingest.sv",
    "build/released/src/rtl/multiply_add.sv",
    "build/released/src/rtl/pair_former.sv",
    "build/released/src/rtl/passthrough.sv",
    "build/released/src/rtl/pct_evr.sv",
    "build/released/src/rtl/range_fifo.sv",
    "build/released/src/rtl/readout.sv",
    "build/released/src/rtl/reset_sync.sv",
    "build/released/src/rtl/result_fifo.sv",
    "build/released/src/rtl/score_lane.sv",
    "build/released/src/rtl/score_min.sv",
    "build/released/src/rtl/squarer.sv",
    "build/released/src/rtl/sram_bank.sv",
    "build/released/src/rtl/sram_fifo.sv",
    "build/released/src/rtl/sram_wepl.sv",
    "build/released/src/rtl/switch_guard.sv",
    "build/released/src/rtl/sync_bit.sv",
    "build/released/src/rtl/track_scorer.sv",
    "build/released/src/rtl/wepl_conv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ts",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_osc",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "clk_pt",
      "period_ns": 16,
      "target_ns": 16
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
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
    },
    {
      "port": "rst_pt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pct_evr_tb",
    "files": [
      "build/released/src/tb/pct_evr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lo",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=change",
      "+test=clear",
      "+test=age",
      "+test=apb",
      "+test=passthrough",
      "+test=edges",
      "+test=switch",
      "+test=presetn_stopped"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tests/model/pct_evr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pct_evr_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_history",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Verification of Fast 32 Bit Binary Floating Point Multiplier by Increasing Speed of Mantissa Multiplication",
      "Design Efficient Vedic-Multiplier for Floating-Point MAC Module"
    ]
  }
}
