{
  "top": "dpe_tile",
  "files": [
    "rtl/dpe_clock_gate.sv",
    "rtl/dpe_mul.sv",
    "rtl/dpe_adder_tree.sv",
    "rtl/dpe_fp32_convert.sv",
    "rtl/dpe_fp32_accum.sv",
    "rtl/dpe_column.sv",
    "rtl/dpe_tile.sv"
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
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dpe_tile_tb",
    "files": [
      "tb/dpe_check_pkg.sv",
      "tb/dpe_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=basic",
      "+test=random +seed=1",
      "+test=stall +seed=2",
      "+test=edges +seed=3",
      "+test=reset_enable +seed=4",
      "+test=workload +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.mk",
    "sdc": [
      "constraints/dpe_tile.sdc"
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
