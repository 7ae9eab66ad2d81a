{
  "top": "acq_top",
  "files": [
    "build/acq_top-eco/rtl/acq_pkg.sv",
    "build/acq_top-eco/rtl/lib/*.sv",
    "build/acq_top-eco/rtl/bank/*.sv",
    "build/acq_top-eco/rtl/top/*.sv"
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
    "files": ["build/acq_top-eco/tb/acq_model_pkg.sv", "build/acq_top-eco/tb/acq_bench_pkg.sv", "build/acq_top-eco/tb/acq_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=systems +sample_latency=5",
      "+test=boundary +sample_latency=5",
      "+test=repeat +sample_latency=5",
      "+test=restart +sample_latency=5",
      "+test=saturation +sample_latency=5",
      "+test=backpressure +sample_latency=5",
      "+test=errors +sample_latency=5",
      "+test=samples +sample_latency=5",
      "+test=core_reset +sample_latency=5",
      "+test=ahb_reset +sample_latency=5",
      "+test=idle +sample_latency=5",
      "+test=workload +sample_latency=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/acq_top-eco/tb/acq_model_pkg.sv",
  "macros": ["acq_bank", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["build/acq_top-eco/constraints/acq_top_func.sdc"]},
  "goal": {"figure": "bench_hypotheses", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
