{
  "top": "rve_slice",
  "files": [
    "rtl/rve_icg.v",
    "rtl/rve_sram.v",
    "rtl/rve_bank.v",
    "rtl/rve_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rve_tb",
    "files": [
      "rtl/rve_hash.v",
      "rtl/rve_ingress.v",
      "rtl/rve_egress.v",
      "rtl/rve_reset.v",
      "rtl/rve_epoch.v",
      "rtl/rve_resolve.v",
      "rtl/rve_retry.v",
      "rtl/rve_sched.v",
      "rtl/rve_top.v",
      "sim/fakeram_256x64.v",
      "model/rve_model.sv",
      "tb/rve_sram_check.sv",
      "tb/rve_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=replay",
      "+test=bank",
      "+test=epoch",
      "+test=config",
      "+test=reset",
      "+test=gaps",
      "+test=drain +then=flood",
      "+test=bound +then=late",
      "+test=hash +then=holes",
      "+test=idle +then=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rve_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_1125.sdc",
      "constraints/rve_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
