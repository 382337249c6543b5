{
  "top": "bkh_top",
  "files": [
    "rtl/common/bkh_pkg.sv",
    "rtl/common/bkh_[!p]*.sv",
    "rtl/slice/*.sv",
    "rtl/comp/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bkh_tb",
    "files": [
      "tb/bkh_tb_ref.sv",
      "tb/bkh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
      "+test=cases +seed=8",
      "+test=opaque +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bkh_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "bkh_slice",
    "bkh_comp"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bkh_top.func.sdc",
      "constraints/bkh_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
