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
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "+test=workload +seed=1",
      "+test=periodic +seed=2",
      "+test=refill +seed=3",
      "+test=mark +seed=4",
      "+test=drain +seed=5",
      "+test=store +seed=6",
      "+test=starve +seed=7",
      "+test=stall +seed=8",
      "+test=reset +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pqs_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pqs_tile/config.mk",
    "sdc": [
      "constraints/pqs_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mops",
    "claimed": 850
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}