{
  "top": "bkh_top",
  "files": [
    "rtl/common/bkh_pkg.sv",
    "rtl/common/bkh_[!p]*.sv",
    "rtl/slice/*.sv",
    "rtl/comp/bkh_comp.sv",
    "rtl/comp/bkh_comp_[!l]*.sv",
    "build/rtl_b1/bkh_comp_lane.sv",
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
      "+test=workload +stepping=b1",
      "+test=random +seed=1 +stepping=b1",
      "+test=random +seed=9 +stepping=b1",
      "+test=stalls +seed=2 +stepping=b1",
      "+test=commit +seed=3 +stepping=b1",
      "+test=resets +seed=4 +stepping=b1",
      "+test=reset_min +seed=5 +stepping=b1",
      "+test=edges +seed=6 +stepping=b1",
      "+test=narrow +seed=7 +stepping=b1",
      "+test=cases +seed=8 +stepping=b1",
      "+test=opaque +seed=10 +stepping=b1"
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
