{
  "top": "acq_bank",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/lib/acq_clock_gate.sv",
    "rtl/lib/acq_sram_256x128.sv",
    "rtl/lib/acq_sram_64x256.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.678, "target_ns": 0.678}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "acq_tb",
    "files": [
      "rtl/lib/acq_reset_sync.sv",
      "rtl/lib/acq_sync_bit.sv",
      "rtl/top/*.sv",
      "tb/acq_model_pkg.sv",
      "tb/acq_bench_pkg.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=systems",
      "+test=boundary",
      "+test=repeat",
      "+test=restart",
      "+test=saturation",
      "+test=backpressure",
      "+test=errors",
      "+test=samples",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=idle",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/acq_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/acq_bank_func.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
