{
  "top": "pcc_top",
  "files": [
    "rtl/common/pcc_pkg.sv",
    "rtl/common/pcc_bank.sv",
    "rtl/common/pcc_clock_gate.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "axil_clk",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pcc_tb",
    "files": [
      "tb/pcc_tb_model.sv",
      "tb/pcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/nearfield.hex"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=symbols +seed=1",
      "+test=window +seed=2",
      "+test=ties +seed=3",
      "+test=framing +seed=4",
      "+test=backpressure +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=7",
      "+test=crossing_resets +seed=8",
      "+test=case",
      "+test=random +seed=9",
      "+test=engines +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "pcc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcc_top.func.sdc",
      "constraints/pcc_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
