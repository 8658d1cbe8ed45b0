{
  "top": "pct_evr",
  "files": [
    "rtl/pct_evr_pkg.sv",
    "rtl/age_timer.sv",
    "rtl/age_marks.sv",
    "rtl/apb_bridge.sv",
    "rtl/binner.sv",
    "rtl/brent_kung_adder.sv",
    "rtl/carry_select_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_test_mux.sv",
    "rtl/coincidence.sv",
    "rtl/compressor_4to2.sv",
    "rtl/csr.sv",
    "rtl/dadda_tree.sv",
    "rtl/earliest_minimum.sv",
    "rtl/full_adder.sv",
    "rtl/half_adder.sv",
    "rtl/hit_ingest.sv",
    "rtl/multiply_add.sv",
    "rtl/pair_former.sv",
    "rtl/passthrough.sv",
    "rtl/pct_evr.sv",
    "rtl/range_fifo.sv",
    "rtl/readout.sv",
    "rtl/reset_sync.sv",
    "rtl/result_fifo.sv",
    "rtl/score_lane.sv",
    "rtl/score_min.sv",
    "rtl/squarer.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_fifo.sv",
    "rtl/sram_wepl.sv",
    "rtl/switch_guard.sv",
    "rtl/sync_bit.sv",
    "rtl/track_scorer.sv",
    "rtl/wepl_conv.sv"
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
      "tb/pct_evr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lo +then=repairs +case=hold,aged_event,depth,reset_write,switch_age,first_words,open_event,held_words",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=change",
      "+test=clear +then=repairs +case=range_lead,switch_drop,switch_backlog",
      "+test=age",
      "+test=apb",
      "+test=passthrough +then=counter_clear",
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
