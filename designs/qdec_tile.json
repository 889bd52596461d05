{
  "top": "qdec_tile",
  "files": [
    "rtl/qdec_pkg.sv",
    "rtl/qdec_clock_gate.sv",
    "rtl/qdec_node.sv",
    "rtl/qdec_mesh.sv",
    "rtl/qdec_touch_tree.sv",
    "rtl/qdec_sequencer.sv",
    "rtl/qdec_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qdec_tb",
    "files": [
      "rtl/qdec_clock_mux.sv",
      "rtl/qdec_sync.sv",
      "rtl/qdec_sync_set.sv",
      "rtl/qdec_reset_sync.sv",
      "rtl/qdec_event_counter.sv",
      "rtl/qdec_intake.sv",
      "rtl/qdec_staging.sv",
      "rtl/qdec_output.sv",
      "rtl/qdec_ahb_regs.sv",
      "rtl/qdec_reg_cdc.sv",
      "rtl/qdec_test_ctrl.sv",
      "rtl/qdec_top.sv",
      "tb/qdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/qdec_tile/config.mk",
    "sdc": [
      "constraints/qdec_tile_func.sdc"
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
