{
  "top": "slb",
  "files": [
    "build/eco1/src/rtl/slb_pkg.sv",
    "build/eco1/src/rtl/slb_sram_256x64.sv",
    "build/eco1/src/rtl/slb_clock_gate.sv",
    "build/eco1/src/rtl/slb_sync.sv",
    "build/eco1/src/rtl/slb_reset_sync.sv",
    "build/eco1/src/rtl/slb_scan_gate.sv",
    "build/eco1/src/rtl/slb_ecc_encode.sv",
    "build/eco1/src/rtl/slb_ecc_decode.sv",
    "build/eco1/src/rtl/slb_hash.sv",
    "build/eco1/src/rtl/slb_ingress.sv",
    "build/eco1/src/rtl/slb_payload.sv",
    "build/eco1/src/rtl/slb_match.sv",
    "build/eco1/src/rtl/slb_pending.sv",
    "build/eco1/src/rtl/slb_update_queue.sv",
    "build/eco1/src/rtl/slb_decide.sv",
    "build/eco1/src/rtl/slb_sweeper.sv",
    "build/eco1/src/rtl/slb_table.sv",
    "build/eco1/src/rtl/slb_health.sv",
    "build/eco1/src/rtl/slb_ring.sv",
    "build/eco1/src/rtl/slb_timebase.sv",
    "build/eco1/src/rtl/slb_config.sv",
    "build/eco1/src/rtl/slb_egress.sv",
    "build/eco1/src/rtl/slb.sv"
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
      "build/eco1/src/model/slb_model.sv",
      "build/eco1/src/tb/slb_tb.sv"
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
  "model": "build/eco1/src/model/slb_model.sv",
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
