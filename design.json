{
  "top": "fxagg",
  "files": [
    "rtl/fxagg_pkg.sv",
    "rtl/cells/*.sv",
    "rtl/mem/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fxagg_tb",
    "files": [
      "tb/fxagg_tb_pkg.sv",
      "tb/fxagg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=cases",
      "+test=stalls +seed=2",
      "+test=resets",
      "+test=ahb",
      "+test=bist",
      "+test=screen",
      "+test=norate",
      "+test=fill_bank"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fxagg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fxagg_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/fxagg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DFT for Regular Structures (C. Stroud), section Example: BIST for RAMs"
    ]
  }
}
