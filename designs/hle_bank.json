{
  "top": "hle_bank",
  "files": [
    "rtl/hle_pkg.sv",
    "rtl/hle_icg.sv",
    "rtl/hle_sram_256x128.sv",
    "rtl/hle_bank_stash.sv",
    "rtl/hle_bank_select.sv",
    "rtl/hle_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "hle_tb",
    "files": [
      "rtl/hle_sync.sv", "rtl/hle_reset_sync.sv",
      "rtl/hle_sram_256x64.sv",
      "rtl/hle_crc32.sv",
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
      "rtl/mullite_hle.sv",
      "tb/models/fakeram_256x64.v",
      "model/hle_model.sv",
      "tb/hle_tb_pkg.sv",
      "tb/hle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
      "+test=reset_both +seed=2",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hle_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hle_bank.func.sdc"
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
