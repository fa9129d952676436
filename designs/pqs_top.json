{
  "top": "pqs_top",
  "files": [
    "rtl/pqs_sync.sv",
    "rtl/pqs_clock_gate.sv",
    "rtl/pqs_iso_clamp.sv",
    "rtl/pqs_heap_bank.sv",
    "rtl/pqs_intake.sv",
    "rtl/pqs_spill_unit.sv",
    "rtl/pqs_tile.sv",
    "rtl/pqs_fold.sv",
    "rtl/pqs_skid.sv",
    "rtl/pqs_insert_port.sv",
    "rtl/pqs_insert_queues.sv",
    "rtl/pqs_dispatcher.sv",
    "rtl/pqs_extract_merge.sv",
    "rtl/pqs_extract_fifo.sv",
    "rtl/pqs_tile_stage.sv",
    "rtl/pqs_notch.sv",
    "rtl/pqs_hub.sv",
    "rtl/pqs_mem_arbiter.sv",
    "rtl/pqs_ahb_slave.sv",
    "rtl/pqs_reg_block.sv",
    "rtl/pqs_power_ctrl.sv",
    "rtl/pqs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "tb/pqs_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_vertices +seed=1",
      "+test=random +seed=2",
      "+test=sleep +seed=3",
      "+test=power +seed=4",
      "+test=fence +seed=5",
      "+test=test_mode +seed=6",
      "+test=drain +seed=7",
      "+test=mem_stall +seed=8",
      "+test=fabric_reset +seed=9",
      "+test=min_reset +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=crossing +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pqs_model.py",
  "macros": [
    "pqs_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pqs_top/config.mk",
    "sdc": [
      "constraints/pqs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mops",
    "claimed": 6800
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}