{
  "top": "mullite_hle",
  "files": [
    "rtl/hle_pkg.sv",
    "rtl/hle_sync.sv", "rtl/hle_reset_sync.sv",
    "rtl/hle_icg.sv",
    "rtl/hle_sram_256x64.sv",
    "rtl/hle_sram_256x128.sv",
    "rtl/hle_crc32.sv",
    "rtl/hle_bank_stash.sv",
    "rtl/hle_bank_select.sv",
    "rtl/hle_bank.sv",
    "rtl/hle_request.sv",
    "rtl/hle_outer.sv",
    "rtl/hle_descriptor.sv",
    "rtl/hle_inner_hash.sv",
    "rtl/hle_result.sv",
    "rtl/hle_response.sv",
    "rtl/hle_counters.sv",
    "rtl/hle_clear.sv",
    "rtl/hle_passthru.sv",
    "rtl/hle_mover_hash.sv",
    "rtl/hle_mover_queue.sv",
    "rtl/hle_mover_stash.sv",
    "rtl/hle_mover.sv",
    "rtl/hle_ahb_bridge.sv",
    "rtl/hle_ahb.sv",
    "rtl/mullite_hle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hle_tb",
    "files": [
      "model/hle_model.sv",
      "tb/hle_tb_pkg.sv",
      "tb/hle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=updates",
      "+test=hotflow",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=reset_both",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=marks",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hle_model.sv",
  "macros": [
    "hle_bank",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mullite_hle.func.sdc"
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
