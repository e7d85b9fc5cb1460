{
  "top": "mec_top",
  "files": [
    "rtl/mec_pkg.sv",
    "rtl/mec_clock_gate.sv",
    "rtl/mec_sync.sv",
    "rtl/mec_reset_sync.sv",
    "rtl/mec_sram_64x64.sv",
    "rtl/mec_correct.sv",
    "rtl/mec_coef_regs.sv",
    "rtl/mec_estimator.sv",
    "rtl/mec_tile.sv",
    "rtl/mec_feeder.sv",
    "rtl/mec_outstage.sv",
    "rtl/mec_acc.sv",
    "rtl/mec_update.sv",
    "rtl/mec_regs.sv",
    "rtl/mec_ahb.sv",
    "rtl/mec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mec_tb",
    "files": [
      "sim/fakeregfile_64x64.sv",
      "tb/mec_tb_pkg.sv",
      "tb/mec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=gaps",
      "+test=saturate",
      "+test=quiet",
      "+test=load",
      "+test=snapshot",
      "+test=latency +seed=1",
      "+test=regs +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=crossing +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mec_model.py",
  "macros": [
    "fakeregfile_64x64",
    "mec_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mec_top/config.mk",
    "sdc": [
      "constraints/mec_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gsps",
    "claimed": 32.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
