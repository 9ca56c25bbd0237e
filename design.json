{
  "top": "qme",
  "files": [
    "rtl/qme_pkg.sv",
    "rtl/mbist_pkg.sv",
    "rtl/secded_enc.sv",
    "rtl/secded_dec.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_sp.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/tap_ctrl.sv",
    "rtl/tap_regs.sv",
    "rtl/ev_ingress.sv",
    "rtl/hazard_filter.sv",
    "rtl/freeze_unit.sv",
    "rtl/splice_unit.sv",
    "rtl/drain_unit.sv",
    "rtl/map_unit.sv",
    "rtl/node_table.sv",
    "rtl/cmd_unit.sv",
    "rtl/qme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qme_tb",
    "files": [
      "tb/qme_defs.sv",
      "tb/qme_qm.sv",
      "tb/qme_ref.sv",
      "tb/qme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=config",
      "+test=links +seed=2",
      "+test=resets",
      "+test=bist",
      "+test=memory +fault_mem=map2 +fault_addr=5 +fault_kind=2 +fault_mask=0000000000400000FFFFFFFF00000003",
      "+test=memory +fault_mem=node1 +fault_addr=9 +fault_kind=1 +fault_mask=3",
      "+test=memory +fault_mem=node0 +fault_addr=200 +fault_kind=1 +fault_mask=3FFFFFFFF",
      "+test=memory +fault_mem=context +fault_addr=3 +fault_kind=2 +fault_mask=30000000000000001FFFFFFFFFFFFFFFF",
      "+test=memory +fault_mem=journal0 +fault_addr=2 +fault_kind=0 +fault_mask=3",
      "+test=memory +fault_mem=journal1 +fault_addr=2 +fault_kind=2 +fault_mask=0100200000000000"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/qme_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
