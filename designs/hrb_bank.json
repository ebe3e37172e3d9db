{
  "top": "hrb_bank",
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
    "rtl/hrb_bank.sv"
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
    "sync": false
  },
  "bench": {
    "top": "hrb_top_tb",
    "files": [
      "rtl/hrb_hash.sv",
      "rtl/hrb_lane_ingress.sv",
      "rtl/hrb_rsp_station.sv",
      "rtl/hrb_miss_merge.sv",
      "rtl/hrb_miss_sampler.sv",
      "rtl/hrb_swap_engine.sv",
      "rtl/hrb_ahb_slave.sv",
      "rtl/hrb_csr.sv",
      "rtl/hrb_top.sv",
      "tb/hrb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hrb_bank/config.mk",
    "sdc": [
      "constraints/hrb_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
