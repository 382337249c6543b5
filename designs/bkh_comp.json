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
      "+test=workload",
      "+test=random +seed=1",
      "+test=narrow +seed=2",
      "+test=stall +seed=3",
      "+test=throughput +seed=4",
      "+test=reset +seed=5",
      "+test=saturate +seed=6",
      "+test=decay +seed=7",
      "+test=opaque +seed=9"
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
