{
  "top": "mec_tile",
  "files": [
    "rtl/mec_pkg.sv",
    "rtl/mec_clock_gate.sv",
    "rtl/mec_correct.sv",
    "rtl/mec_coef_regs.sv",
    "rtl/mec_estimator.sv",
    "rtl/mec_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mec_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/mec_sync.sv",
      "rtl/mec_reset_sync.sv",
      "rtl/mec_sram_64x64.sv",
      "rtl/mec_feeder.sv",
      "rtl/mec_outstage.sv",
      "rtl/mec_acc.sv",
      "rtl/mec_update.sv",
      "rtl/mec_regs.sv",
      "rtl/mec_ahb.sv",
      "rtl/mec_top.sv",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mec_tile/config.mk",
    "sdc": [
      "constraints/mec_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
