{
  "top": "atu_top",
  "files": [
    "rtl/atu_clock_gate.sv",
    "rtl/atu_sram_256x34.sv",
    "rtl/atu_sram_256x64.sv",
    "rtl/atu_sram_128x64.sv",
    "rtl/atu_bank_register.sv",
    "rtl/atu_bank_range.sv",
    "rtl/atu_bank_pick.sv",
    "rtl/atu_bank_respond.sv",
    "rtl/atu_bank_input.sv",
    "rtl/atu_bank_fence.sv",
    "rtl/atu_bank_sweep.sv",
    "rtl/atu_bank_scan.sv",
    "rtl/atu_bank_fill.sv",
    "rtl/atu_bank_port.sv",
    "rtl/atu_bank_lookup.sv",
    "rtl/atu_bank_miss.sv",
    "rtl/atu_bank_pending.sv",
    "rtl/atu_bank.sv",
    "rtl/atu_reset_sync.sv",
    "rtl/atu_reset_tree.sv",
    "rtl/atu_bus_stage.sv",
    "rtl/atu_walker.sv",
    "rtl/atu_config.sv",
    "rtl/atu_ingress.sv",
    "rtl/atu_dispatch.sv",
    "rtl/atu_merge_source.sv",
    "rtl/atu_merge.sv",
    "rtl/atu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "bus_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atu_tb",
    "files": [
      "tb/atu_tb_pkg.sv",
      "tb/atu_tb_bus.sv",
      "tb/atu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=hashed",
      "+test=latency",
      "+test=misses",
      "+test=invalidate",
      "+test=faults",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=sweep",
      "+test=races"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/atu_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_128x64",
    "atu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atu_top/config.mk",
    "sdc": [
      "constraints/atu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "translations_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
