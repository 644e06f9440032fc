{
  "top": "aps_top",
  "files": [
    "rtl/common/*.sv",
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
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aps_top_tb",
    "files": [
      "tb/aps_top_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=reports",
      "+test=aging",
      "+test=levels",
      "+test=fallbacks",
      "+test=resets",
      "+test=startup",
      "+test=tables",
      "+test=refresh"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aps_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "aps_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/aps_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
