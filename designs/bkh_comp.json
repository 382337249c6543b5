{
  "top": "bkh_comp",
  "files": [
    "rtl/common/bkh_pkg.sv",
    "rtl/common/bkh_[!p]*.sv",
    "rtl/comp/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bkh_tb",
    "files": [
      "rtl/slice/*.sv",
      "rtl/top/*.sv",
      "tb/bkh_tb_ref.sv",
      "tb/bkh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_comp",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=9",
      "+test=stalls +seed=2",
      "+test=commit +seed=3",
      "+test=resets +seed=4",
      "+test=reset_min +seed=5",
      "+test=edges +seed=6",
      "+test=narrow +seed=7",
      "+test=cases +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bkh_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bkh_comp.func.sdc",
      "constraints/bkh_comp.shift.sdc"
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
