{
  "top": "aps_slice",
  "files": [
    "build/respin/src/rtl/common/aps_clock_gate.sv",
    "build/respin/src/rtl/common/aps_sram_128x64.sv",
    "build/respin/src/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aps_slice_tb",
    "files": [
      "build/respin/src/tb/aps_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/respin/src/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=vectors +file=build/respin/src/vectors/slice_random.hex",
      "+test=vectors +file=build/respin/src/vectors/slice_fallbacks.hex",
      "+test=vectors +file=build/respin/src/vectors/slice_inflight.hex",
      "+test=vectors +file=build/respin/src/vectors/slice_zero_total.hex",
      "+test=forwarding",
      "+test=fallbacks",
      "+test=slice_ids",
      "+test=resets",
      "+test=draws",
      "+test=inflight",
      "+test=zero_total",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/respin/src/model/aps_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/aps_slice.func.sdc"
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
