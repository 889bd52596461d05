{
  "top": "qdec_top",
  "files": [
    "build/eco/src/rtl/qdec_pkg.sv",
    "build/eco/src/rtl/qdec_clock_gate.sv",
    "build/eco/src/rtl/qdec_clock_mux.sv",
    "build/eco/src/rtl/qdec_sync.sv",
    "build/eco/src/rtl/qdec_sync_set.sv",
    "build/eco/src/rtl/qdec_node.sv",
    "build/eco/src/rtl/qdec_mesh.sv",
    "build/eco/src/rtl/qdec_touch_tree.sv",
    "build/eco/src/rtl/qdec_sequencer.sv",
    "build/eco/src/rtl/qdec_tile.sv",
    "build/eco/src/rtl/qdec_reset_sync.sv",
    "build/eco/src/rtl/qdec_event_counter.sv",
    "build/eco/src/rtl/qdec_intake.sv",
    "build/eco/src/rtl/qdec_staging.sv",
    "build/eco/src/rtl/qdec_output.sv",
    "build/eco/src/rtl/qdec_ahb_regs.sv",
    "build/eco/src/rtl/qdec_reg_cdc.sv",
    "build/eco/src/rtl/qdec_test_ctrl.sv",
    "build/eco/src/rtl/qdec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "qdec_tb",
    "files": [
      "build/eco/src/tb/qdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=single",
      "+test=corner",
      "+test=overload",
      "+test=malformed +seed=2",
      "+test=ahb",
      "+test=reset_core +seed=3",
      "+test=reset_ahb +seed=4",
      "+test=reset_both +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=flush",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qdec_model.py",
  "macros": [
    "qdec_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qdec_top/config.mk",
    "sdc": [
      "constraints/qdec_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
