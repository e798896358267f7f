{
  "top": "attn_bank",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_bank.sv",
    "rtl/bank_ctrl.sv",
    "rtl/bank_fill.sv",
    "rtl/bank_lanes.sv",
    "rtl/bank_softmax.sv",
    "rtl/bank_acc.sv",
    "rtl/bank_fsum.sv",
    "rtl/bank_drain.sv",
    "rtl/bank_bist.sv",
    "rtl/mbist_engine.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/clk_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_bank/config.mk",
    "sdc": [
      "constraints/attn_bank.sdc"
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
