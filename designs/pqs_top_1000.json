{
  "top": "pqs_top",
  "files": [
    "build/pqs_top_eco/src/rtl/pqs_sync.sv",
    "build/pqs_top_eco/src/rtl/pqs_clock_gate.sv",
    "build/pqs_top_eco/src/rtl/pqs_iso_clamp.sv",
    "build/pqs_top_eco/src/rtl/pqs_heap_bank.sv",
    "build/pqs_top_eco/src/rtl/pqs_intake.sv",
    "build/pqs_top_eco/src/rtl/pqs_spill_unit.sv",
    "build/pqs_top_eco/src/rtl/pqs_tile.sv",
    "build/pqs_top_eco/src/rtl/pqs_fold.sv",
    "build/pqs_top_eco/src/rtl/pqs_skid.sv",
    "build/pqs_top_eco/src/rtl/pqs_insert_port.sv",
    "build/pqs_top_eco/src/rtl/pqs_insert_queues.sv",
    "build/pqs_top_eco/src/rtl/pqs_dispatcher.sv",
    "build/pqs_top_eco/src/rtl/pqs_extract_merge.sv",
    "build/pqs_top_eco/src/rtl/pqs_extract_fifo.sv",
    "build/pqs_top_eco/src/rtl/pqs_tile_stage.sv",
    "build/pqs_top_eco/src/rtl/pqs_notch.sv",
    "build/pqs_top_eco/src/rtl/pqs_hub.sv",
    "build/pqs_top_eco/src/rtl/pqs_mem_arbiter.sv",
    "build/pqs_top_eco/src/rtl/pqs_ahb_slave.sv",
    "build/pqs_top_eco/src/rtl/pqs_reg_block.sv",
    "build/pqs_top_eco/src/rtl/pqs_power_ctrl.sv",
    "build/pqs_top_eco/src/rtl/pqs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pqs_top_tb",
    "files": [
      "build/pqs_top_eco/src/tb/pqs_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0",
      "+test=random_vertices +seed=1 +period_ns=1.0",
      "+test=random +seed=2 +period_ns=1.0",
      "+test=sleep +seed=3 +period_ns=1.0",
      "+test=power +seed=4 +period_ns=1.0",
      "+test=fence +seed=5 +period_ns=1.0",
      "+test=test_mode +seed=6 +period_ns=1.0",
      "+test=drain +seed=7 +period_ns=1.0",
      "+test=mem_stall +seed=8 +period_ns=1.0",
      "+test=fabric_reset +seed=9 +period_ns=1.0",
      "+test=min_reset +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +period_ns=1.0",
      "+test=leave_scan +seed=21 +verilator+rand+reset+2 +verilator+seed+21 +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pqs_model.py",
  "macros": [
    "pqs_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pqs_top_1000/config.mk",
    "sdc": [
      "constraints/pqs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mops",
    "claimed": 8000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
