{
  "top": "pqs_tile",
  "files": [
    "rtl/pqs_clock_gate.sv",
    "rtl/pqs_heap_bank.sv",
    "rtl/pqs_intake.sv",
    "rtl/pqs_spill_unit.sv",
    "rtl/pqs_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pqs_tile_tb",
    "files": [
      "tb/pqs_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0",
      "+test=periodic +seed=2 +period_ns=1.0",
      "+test=refill +seed=3 +period_ns=1.0",
      "+test=mark +seed=4 +period_ns=1.0",
      "+test=drain +seed=5 +period_ns=1.0",
      "+test=store +seed=6 +period_ns=1.0",
      "+test=starve +seed=7 +period_ns=1.0",
      "+test=stall +seed=8 +period_ns=1.0",
      "+test=reset +seed=9 +period_ns=1.0",
      "+test=random +seed=10 +period_ns=1.0",
      "+test=random +seed=11 +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pqs_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pqs_tile_1000/config.mk",
    "sdc": [
      "constraints/pqs_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mops",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
