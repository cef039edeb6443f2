{
  "top": "miyako_uoc",
  "files": ["build/eco/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 0.952, "target_ns": 0.952},
    {"port": "pclk", "period_ns": 10.0,  "target_ns": 10.0},
    {"port": "tck",  "period_ns": 40.0,  "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true},
    {"port": "trst_n",  "active": "low", "sync": false}
  ],
  "bench": {
    "top": "miyako_uoc_tb",
    "files": ["build/eco/src/tb/uoc_model.sv", "build/eco/src/tb/miyako_uoc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=placement",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_together +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random +seed=1",
      "+test=bist_fail +march_fault",
      "+test=capture"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/uoc_model.sv",
  "macros": ["fakeram7_64x256", "fakeram7_64x28", "uoc_way"],
  "platform": "asap7",
  "flow": {"config": "flow/eco.mk", "sdc": ["constraints/miyako_uoc.sdc"]},
  "goal": {"figure": "bench_fill_lines_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
