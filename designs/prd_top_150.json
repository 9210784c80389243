{
  "top": "prd_top",
  "files": [
    "rtl/prd_pkg.sv",
    "rtl/kit/ihp/prd_clkgate.sv",
    "rtl/kit/ihp/prd_revision_bit.sv",
    "rtl/kit/ihp/prd_sram_1p512x32.sv",
    "rtl/kit/ihp/prd_sram_2p256x32.sv",
    "rtl/prd_action_queue.sv",
    "rtl/prd_ant.sv",
    "rtl/prd_ant_input.sv",
    "rtl/prd_apb.sv",
    "rtl/prd_bank_arb.sv",
    "rtl/prd_combine.sv",
    "rtl/prd_cordic.sv",
    "rtl/prd_diff.sv",
    "rtl/prd_flush.sv",
    "rtl/prd_hop_table.sv",
    "rtl/prd_lane.sv",
    "rtl/prd_link.sv",
    "rtl/prd_readout.sv",
    "rtl/prd_regs.sv",
    "rtl/prd_report.sv",
    "rtl/prd_reset_seen.sv",
    "rtl/prd_reset_sync.sv",
    "rtl/prd_sched.sv",
    "rtl/prd_sync.sv",
    "rtl/prd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "prd_tb",
    "files": [
      "tb/prd_tb_apb.sv",
      "tb/prd_tb_protocol.sv",
      "tb/prd_tb_modes.sv",
      "tb/prd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=trace",
      "+test=reset_core",
      "+test=reset_frame",
      "+test=reset_apb",
      "+test=reset_read",
      "+test=apb +revision=00000104",
      "+test=errors",
      "+test=r3",
      "+test=r4",
      "+test=r8",
      "+test=r10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "prd_ant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/prd_top/setup.tcl",
    "sdc": [
      "constraints/prd_top_150.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_latency_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
