{
  "top": "dte_lane_4k",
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
    "rtl/dte_lane_4k.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dte_tb",
    "files": [
      "rtl/dte_table_ram.sv",
      "rtl/dte_top_resets.sv",
      "rtl/dte_apb_bridge.sv",
      "rtl/dte_regfile.sv",
      "rtl/dte_deskew.sv",
      "rtl/dte_loader.sv",
      "rtl/dte_combiner.sv",
      "rtl/dte_lane_link.sv",
      "rtl/dte_top_4k.sv",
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
    "instance": "dut.u_lane0",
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
      "+test=special"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dte_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dte_lane_flow.sdc"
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
