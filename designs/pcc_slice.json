{
  "top": "pcc_slice",
  "files": [
    "rtl/common/pcc_pkg.sv",
    "rtl/common/pcc_bank.sv",
    "rtl/common/pcc_clock_gate.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcc_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/pcc_tb_model.sv",
      "tb/pcc_tb.sv"
    ],
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload"
    ],
    "data": [
      "tests/cases/nearfield.hex"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcc_slice.func.sdc",
      "constraints/pcc_slice.shift.sdc"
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
