{
  "top": "duskwing",
  "files": [
    "rtl/common/*.sv",
    "rtl/reference/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duskwing_tb",
    "files": [
      "tb/duskwing_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=full_scale",
      "+test=monitor",
      "+test=registers",
      "+test=config",
      "+test=delay",
      "+test=window_count",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/duskwing_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "reference_path",
    "canceller_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/duskwing.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 36
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
