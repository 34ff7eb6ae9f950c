{
  "top": "mullite_hle",
  "files": [
    "build/stash_mark/src/rtl/hle_pkg.sv",
    "build/stash_mark/src/rtl/hle_sync.sv",
    "build/stash_mark/src/rtl/hle_reset_sync.sv",
    "build/stash_mark/src/rtl/hle_icg.sv",
    "build/stash_mark/src/rtl/hle_sram_256x64.sv",
    "build/stash_mark/src/rtl/hle_sram_256x128.sv",
    "build/stash_mark/src/rtl/hle_crc32.sv",
    "build/stash_mark/src/rtl/hle_bank_stash.sv",
    "build/stash_mark/src/rtl/hle_bank_select.sv",
    "build/stash_mark/src/rtl/hle_bank.sv",
    "build/stash_mark/src/rtl/hle_request.sv",
    "build/stash_mark/src/rtl/hle_outer.sv",
    "build/stash_mark/src/rtl/hle_descriptor.sv",
    "build/stash_mark/src/rtl/hle_inner_hash.sv",
    "build/stash_mark/src/rtl/hle_result.sv",
    "build/stash_mark/src/rtl/hle_response.sv",
    "build/stash_mark/src/rtl/hle_counters.sv",
    "build/stash_mark/src/rtl/hle_clear.sv",
    "build/stash_mark/src/rtl/hle_passthru.sv",
    "build/stash_mark/src/rtl/hle_mover_hash.sv",
    "build/stash_mark/src/rtl/hle_mover_queue.sv",
    "build/stash_mark/src/rtl/hle_mover_stash.sv",
    "build/stash_mark/src/rtl/hle_mover.sv",
    "build/stash_mark/src/rtl/hle_ahb_bridge.sv",
    "build/stash_mark/src/rtl/hle_ahb.sv",
    "build/stash_mark/src/rtl/mullite_hle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "build/stash_mark/src/model/hle_model.sv",
      "build/stash_mark/src/tb/hle_tb_pkg.sv",
      "build/stash_mark/src/tb/hle_tb.sv"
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
      "+test=marks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/stash_mark/src/model/hle_model.sv",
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
