{
  "top": "hrb_top",
  "files": [
    "rtl/hrb_sync.sv",
    "rtl/hrb_reset_sync.sv",
    "rtl/hrb_clock_gate.sv",
    "rtl/hrb_remap_table.sv",
    "rtl/hrb_row_store.sv",
    "rtl/hrb_hit_counter.sv",
    "rtl/hrb_tag_match.sv",
    "rtl/hrb_bank_ingress.sv",
    "rtl/hrb_probe_arb.sv",
    "rtl/hrb_bank_maint.sv",
    "rtl/hrb_bank_return.sv",
    "rtl/hrb_bank.sv",
    "rtl/hrb_hash.sv",
    "rtl/hrb_lane_ingress.sv",
    "rtl/hrb_rsp_station.sv",
    "rtl/hrb_miss_merge.sv",
    "rtl/hrb_miss_sampler.sv",
    "rtl/hrb_swap_engine.sv",
    "rtl/hrb_ahb_slave.sv",
    "rtl/hrb_csr.sv",
    "rtl/hrb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hrb_top_tb",
    "files": [
      "tb/hrb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=latency",
      "+test=workload",
      "+test=swap_bulk",
      "+test=swap_race",
      "+test=miss_stall",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=sampler",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hrb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "hrb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hrb_top/config.mk",
    "sdc": [
      "constraints/hrb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
