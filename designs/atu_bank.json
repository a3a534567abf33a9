{
  "top": "atu_bank",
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
    "rtl/atu_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "atu_tb",
    "files": ["rtl/atu_reset_sync.sv", "rtl/atu_reset_tree.sv", "rtl/atu_bus_stage.sv", "rtl/atu_walker.sv",
              "rtl/atu_config.sv", "rtl/atu_ingress.sv", "rtl/atu_dispatch.sv", "rtl/atu_merge_source.sv",
              "rtl/atu_merge.sv", "rtl/atu_top.sv", "tb/atu_tb_pkg.sv", "tb/atu_tb_bus.sv", "tb/atu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "instance": "dut.u_bank_0",
    "plusargs": ["+test=workload", "+test=hashed", "+test=latency", "+test=misses", "+test=invalidate", "+test=faults",
                 "+test=backpressure", "+test=config", "+test=core_reset", "+test=bus_reset", "+test=races"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram7_256x34", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/atu_bank/config.mk", "sdc": ["constraints/atu_bank.func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
