{
  "top": "gre_slice",
  "files": [
    "rtl/gre_clock_gate.sv",
    "rtl/gre_bank_ram.sv",
    "rtl/gre_slice_mbist.sv",
    "rtl/gre_fold.sv",
    "rtl/gre_transpose.sv",
    "rtl/gre_unfold.sv",
    "rtl/gre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gre_tb",
    "files": [
      "rtl/gre_sync.sv",
      "rtl/gre_reset_sync.sv",
      "rtl/gre_stage_ram.sv",
      "rtl/gre_mbist.sv",
      "rtl/gre_regs.sv",
      "rtl/gre_top_skid.sv",
      "rtl/gre_top_entry.sv",
      "rtl/gre_staging.sv",
      "rtl/gre_ingress.sv",
      "rtl/gre_gather.sv",
      "rtl/gre_top.sv",
      "model/fakeregfile_128x64.sv",
      "model/fakeram7_256x256.sv",
      "model/gre_model_pkg.sv",
      "tb/gre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=mapping",
      "+test=fold",
      "+test=staging",
      "+test=backpressure",
      "+test=pencil",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=regs",
      "+test=mbist",
      "+test=virus",
      "+test=halo",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gre_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gre_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}