{
  "top": "dte_top_4k",
  "files": [
    "rtl/dte_sync.sv",
    "rtl/dte_reset_sync.sv",
    "rtl/dte_clock_gate.sv",
    "rtl/dte_hist_ram.sv",
    "rtl/dte_gray_to_binary.sv",
    "rtl/dte_multiply_add.sv",
    "rtl/dte_sine_table.sv",
    "rtl/dte_lane_resets.sv",
    "rtl/dte_lane_receiver.sv",
    "rtl/dte_elastic_write.sv",
    "rtl/dte_elastic_read.sv",
    "rtl/dte_history.sv",
    "rtl/dte_path_state.sv",
    "rtl/dte_sincos.sv",
    "rtl/dte_farrow.sv",
    "rtl/dte_rotator.sv",
    "rtl/dte_path_sum.sv",
    "rtl/dte_path_engine.sv",
    "rtl/dte_lane_4k.sv",
    "rtl/dte_table_ram.sv",
    "rtl/dte_top_resets.sv",
    "rtl/dte_apb_bridge.sv",
    "rtl/dte_regfile.sv",
    "rtl/dte_deskew.sv",
    "rtl/dte_loader.sv",
    "rtl/dte_combiner.sv",
    "rtl/dte_lane_link.sv",
    "rtl/dte_top_4k.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane_clk0",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "lane_clk1",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "lane_clk2",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "lane_clk3",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dte_tb",
    "files": [
      "tb/dte_tb_model.sv",
      "tb/dte_tb_history.sv",
      "tb/dte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "defines": [
      "DTE_HISTORY_4K"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_each",
      "+test=resets",
      "+test=relock",
      "+test=clock_stop",
      "+test=segments",
      "+test=limits",
      "+test=apb",
      "+test=fullscale",
      "+test=lanes",
      "+test=special",
      "+test=clip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dte_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dte_lane_4k"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dte_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Area Efficient, Low Power Array Multiplier for Signed and Unsigned Number"
    ]
  }
}
