{
  "top": "acq_top",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/bank/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.678, "target_ns": 0.678},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "acq_tb",
    "files": ["tb/acq_model_pkg.sv", "tb/acq_bench_pkg.sv", "tb/acq_tb.sv"],
    "inc": [],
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
  "macros": ["acq_bank", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/acq_top_func.sdc"]},
  "goal": {"figure": "bench_hypotheses", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
