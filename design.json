{
  "top": "mattock_cvd",
  "files": [
    "rtl/cvd_sync.sv",
    "rtl/cvd_reset_sync.sv",
    "rtl/cvd_clock_gate.sv",
    "rtl/cvd_sram_256x64.sv",
    "rtl/cvd_sram_256x128.sv",
    "rtl/cvd_pass.sv",
    "rtl/cvd_dequant.sv",
    "rtl/cvd_fill.sv",
    "rtl/cvd_metal_rev.sv",
    "rtl/cvd_regs.sv",
    "rtl/cvd_reg_bridge.sv",
    "rtl/cvd_directory.sv",
    "rtl/cvd_stream.sv",
    "rtl/cvd_memo.sv",
    "rtl/cvd_lane.sv",
    "rtl/cvd_intake.sv",
    "rtl/cvd_assemble.sv",
    "rtl/mattock_cvd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mattock_cvd_tb",
    "files": [
      "tb/mattock_cvd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss,walk_engines,memo_drop",
      "+test=refill",
      "+test=core_reset,reset_port",
      "+test=cfg_reset",
      "+test=backpressure",
      "+test=malformed",
      "+test=registers",
      "+test=random +seed=7",
      "+test=dequant",
      "+test=arbitration,bank_order",
      "+test=tags"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/grade_1000.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangles_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
