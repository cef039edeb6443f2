{
  "top": "uoc_way",
  "files": [
    "rtl/uoc_clock_gate.sv",
    "rtl/uoc_sram_64x256.sv",
    "rtl/uoc_sram_64x28.sv",
    "rtl/uoc_sram_collar.sv",
    "rtl/uoc_way_bist.sv",
    "rtl/uoc_way_read_pipe.sv",
    "rtl/uoc_way_select.sv",
    "rtl/uoc_way_test.sv",
    "rtl/uoc_way_write_pipe.sv",
    "rtl/uoc_way.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "miyako_uoc_tb",
    "files": [
      "rtl/uoc_apb_regs.sv",
      "rtl/uoc_clock_mux.sv",
      "rtl/uoc_command_request.sv",
      "rtl/uoc_compaction.sv",
      "rtl/uoc_core.sv",
      "rtl/uoc_counters.sv",
      "rtl/uoc_insert_buffer.sv",
      "rtl/uoc_lookup_port.sv",
      "rtl/uoc_region_table.sv",
      "rtl/uoc_reset_sync.sv",
      "rtl/uoc_row_select.sv",
      "rtl/uoc_scheduler.sv",
      "rtl/uoc_set_state.sv",
      "rtl/uoc_sync.sv",
      "rtl/uoc_tap.sv",
      "rtl/uoc_walker.sv",
      "rtl/miyako_uoc.sv",
      "tb/uoc_model.sv",
      "tb/miyako_uoc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.g_way[0].u_way",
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
  "model": "tb/uoc_model.sv",
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/uoc_way.mk", "sdc": ["constraints/uoc_way.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
