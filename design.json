{
  "top": "llama_hou",
  "files": [
    "rtl/hou_pkg.sv",
    "rtl/hou_sram_256x256.sv",
    "rtl/hou_rf_128x64.sv",
    "rtl/hou_rf_64x64.sv",
    "rtl/hou_clock_gate.sv",
    "rtl/hou_sync.sv",
    "rtl/hou_reset_sync.sv",
    "rtl/hou_trav_in.sv",
    "rtl/hou_alloc.sv",
    "rtl/hou_bank.sv",
    "rtl/hou_index.sv",
    "rtl/hou_shader.sv",
    "rtl/hou_invoke.sv",
    "rtl/hou_addr.sv",
    "rtl/hou_tracker.sv",
    "rtl/hou_park.sv",
    "rtl/hou_launch.sv",
    "rtl/hou_csr.sv",
    "rtl/hou_cfg.sv",
    "rtl/llama_hou.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llama_hou_tb",
    "files": [
      "tb/hou_ref_model.sv",
      "tb/llama_hou_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
      "+test=errors",
      "+test=flush",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=tables",
      "+test=tracker",
      "+test=counterexamples",
      "+test=construct_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hou_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_launch_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
