{
  "top": "canceller_slice",
  "files": [
    "rtl/common/regfile_64x64.sv",
    "rtl/slice/*.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "duskwing_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/reset_synchronizer.sv",
      "rtl/common/sram_256x32.sv",
      "rtl/reference/*.sv",
      "rtl/top/*.sv",
      "rtl/macro_models/fakeram7_256x32.sv",
      "tb/duskwing_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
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
      "+test=window_count"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/duskwing_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/canceller_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
