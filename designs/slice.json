{
  "top": "orthosie_slice",
  "files": [
    "rtl/orthosie_clock_gate.v",
    "rtl/orthosie_sram_256x128.v",
    "rtl/orthosie_sram_256x32.v",
    "rtl/orthosie_lane.v",
    "rtl/orthosie_slice.v"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "orthosie_tb",
    "files": [
      "rtl/orthosie_sync.v",
      "rtl/orthosie_sram_256x64.v",
      "rtl/orthosie_input.v",
      "rtl/orthosie_merge.v",
      "rtl/orthosie_mask.v",
      "rtl/orthosie_cube_stage.v",
      "rtl/orthosie.v",
      "tb/orthosie_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=short_range",
      "+test=idle",
      "+test=gaps",
      "+test=config",
      "+test=priming",
      "+test=floor",
      "+test=backpressure",
      "+test=wake",
      "+test=reset_core",
      "+test=reset_cube",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/orthosie_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/slice_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
