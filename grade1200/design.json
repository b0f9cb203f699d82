{
  "top": "slb",
  "files": [
    "rtl/slb_pkg.sv",
    "rtl/slb_sram_256x64.sv",
    "rtl/slb_clock_gate.sv",
    "rtl/slb_sync.sv",
    "rtl/slb_reset_sync.sv",
    "rtl/slb_scan_gate.sv",
    "rtl/slb_ecc_encode.sv",
    "rtl/slb_ecc_decode.sv",
    "rtl/slb_hash.sv",
    "rtl/slb_ingress.sv",
    "rtl/slb_payload.sv",
    "rtl/slb_match.sv",
    "rtl/slb_pending.sv",
    "rtl/slb_update_queue.sv",
    "rtl/slb_decide.sv",
    "rtl/slb_sweeper.sv",
    "rtl/slb_table.sv",
    "rtl/slb_health.sv",
    "rtl/slb_ring.sv",
    "rtl/slb_timebase.sv",
    "rtl/slb_config.sv",
    "rtl/slb_egress.sv",
    "rtl/slb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_ts",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ts_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slb_tb",
    "files": [
      "model/slb_model.sv",
      "tb/slb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=new10",
      "+test=collide",
      "+test=backpressure",
      "+test=removal",
      "+test=aging",
      "+test=sweep",
      "+test=errors",
      "+test=resets",
      "+test=config",
      "+test=linerate",
      "+test=inflight"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slb_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/slb_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_established_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
