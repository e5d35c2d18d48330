{
  "top": "marina_ddc",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mod",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_mod_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marina_ddc_tb",
    "files": [
      "tb/ring_driver.sv",
      "tb/marina_ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mirror",
      "+test=saturation",
      "+test=reset_mod",
      "+test=reset_ring",
      "+test=park",
      "+test=profile",
      "+test=estimator_narrow",
      "+test=estimator_wide",
      "+test=ring_phase",
      "+test=registers",
      "+test=reset_access"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/marina_ddc_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_rate_cycles_per_sample",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
