{
  "top": "woad_tpr",
  "files": [
    "rtl/tpr_icg.v",
    "rtl/tpr_sram.v",
    "rtl/tpr_reset.v",
    "rtl/tpr_collar.v",
    "rtl/tpr_bist.v",
    "rtl/tpr_ingress.v",
    "rtl/tpr_bm_rx.v",
    "rtl/tpr_cfg.v",
    "rtl/tpr_seq.v",
    "rtl/tpr_bank.v",
    "rtl/tpr_syn.v",
    "rtl/tpr_cnode.v",
    "rtl/tpr_egress.v",
    "rtl/woad_tpr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "woad_tpr_tb",
    "files": [
      "tb/woad_tpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=main",
      "+test=iterations",
      "+test=slots",
      "+test=edges",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=longstall",
      "+test=errors",
      "+test=overlap",
      "+test=bist",
      "+test=reset",
      "+test=bist_read"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpr_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prior_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
