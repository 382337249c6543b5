{
  "top": "bkh_comp",
  "files": [
    "rtl/common/bkh_pkg.sv",
    "rtl/common/bkh_[!p]*.sv",
    "rtl/comp/bkh_comp.sv",
    "rtl/comp/bkh_comp_[!l]*.sv",
    "build/rtl_b1/bkh_comp_lane.sv"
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
    "top": "comp_unit_tb",
    "files": [
      "tb/bkh_tb_ref.sv",
      "tb/unit/comp_unit_slices.sv",
      "tb/unit/comp_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +stepping=b1",
      "+test=random +seed=1 +stepping=b1",
      "+test=narrow +seed=2 +stepping=b1",
      "+test=stall +seed=3 +stepping=b1",
      "+test=throughput +seed=4 +stepping=b1",
      "+test=reset +seed=5 +stepping=b1",
      "+test=saturate +seed=6 +stepping=b1",
      "+test=decay +seed=7 +stepping=b1",
      "+test=opaque +seed=9 +stepping=b1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bkh_model.py",
  "macros": [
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
