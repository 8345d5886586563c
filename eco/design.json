{
  "top": "srif",
  "files": [
    "build/srif_eco/src/rtl/srif_sync.sv",
    "build/srif_eco/src/rtl/srif_clock_gate.sv",
    "build/srif_eco/src/rtl/srif_sram.sv",
    "build/srif_eco/src/rtl/srif_fma.sv",
    "build/srif_eco/src/rtl/srif_sqrt.sv",
    "build/srif_eco/src/rtl/srif_div.sv",
    "build/srif_eco/src/rtl/srif_stripe.sv",
    "build/srif_eco/src/rtl/srif_lane.sv",
    "build/srif_eco/src/rtl/srif_reduce.sv",
    "build/srif_eco/src/rtl/srif_scalar.sv",
    "build/srif_eco/src/rtl/srif_rin.sv",
    "build/srif_eco/src/rtl/srif_fout.sv",
    "build/srif_eco/src/rtl/srif_regs.sv",
    "build/srif_eco/src/rtl/srif_seq.sv",
    "build/srif_eco/src/rtl/srif.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srif_tb",
    "files": [
      "build/srif_eco/src/tb/srif_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases/eco"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commands",
      "+test=reorder",
      "+test=errors",
      "+test=backpressure",
      "+test=eco/regs",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=eco/mask",
      "+test=mask_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srif_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/srif_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retri_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
