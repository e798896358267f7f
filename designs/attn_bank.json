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
  "bench": {
    "top": "bukhara_attn_tb",
    "files": [
      "rtl/bukhara_attn.sv",
      "rtl/sync_2ff.sv",
      "rtl/clk_mux.sv",
      "rtl/spine_apb.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/spine_desc.sv",
      "rtl/spine_fill.sv",
      "rtl/spine_seq.sv",
      "rtl/spine_merge.sv",
      "rtl/spine_fsum4.sv",
      "rtl/spine_result.sv",
      "rtl/spine_bist.sv",
      "model/attn_model_pkg.sv",
      "tb/bench_fault_pkg.sv",
      "tb/attn_stimulus_pkg.sv",
      "tb/bukhara_attn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mbist +seed=2",
      "+test=reset_main +seed=3",
      "+test=reset_apb +seed=4",
      "+test=backpressure +seed=5",
      "+test=partial +seed=6",
      "+test=extreme +seed=7",
      "+test=back_to_back +seed=8",
      "+test=bist_traffic +seed=9",
      "+test=merge_latency +seed=10",
      "+test=registers +seed=11",
      "+test=reset_handshake +seed=12"
    ],
    "instance": "dut.u_bank_nw"
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model_pkg.sv",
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
