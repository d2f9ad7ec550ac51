{
  "top": "dpe",
  "files": [
    "rtl/dpe_clock_gate.sv",
    "rtl/dpe_sync.sv",
    "rtl/dpe_mul.sv",
    "rtl/dpe_adder_tree.sv",
    "rtl/dpe_fp32_convert.sv",
    "rtl/dpe_fp32_accum.sv",
    "rtl/dpe_column.sv",
    "rtl/dpe_tile.sv",
    "rtl/dpe_skid.sv",
    "rtl/dpe_broadcast.sv",
    "rtl/dpe_weight_seq.sv",
    "rtl/dpe_stall_ctrl.sv",
    "rtl/dpe_drain.sv",
    "rtl/dpe_apb_regs.sv",
    "rtl/dpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "dpe_tb",
    "files": ["tb/dpe_check_pkg.sv", "tb/dpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=idle",
      "+test=ready",
      "+test=stall_latency",
      "+test=weight_rate",
      "+test=weight_errors",
      "+test=resets",
      "+test=reset_crossing",
      "+test=cases",
      "+test=random +seed=7",
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpe_model.py",
  "macros": ["dpe_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/common.mk", "sdc": ["constraints/dpe.func.sdc"]},
  "goal": {"figure": "act_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
