{
  "top": "serin_ppk",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "serin_ppk_tb",
    "files": [
      "tb/serin_ppk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=header_errors",
      "+test=two_ports",
      "+test=flush",
      "+test=reads",
      "+test=raw_stream",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=cross_ports"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ppk_model.py",
  "macros": [
    "fakeram_256x128",
    "ppk_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/serin_ppk/config.mk",
    "sdc": [
      "constraints/serin_ppk.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pack_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
