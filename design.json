{
  "top": "orthosie",
  "files": [
    "rtl/orthosie_sync.v",
    "rtl/orthosie_clock_gate.v",
    "rtl/orthosie_sram_256x128.v",
    "rtl/orthosie_sram_256x32.v",
    "rtl/orthosie_sram_256x64.v",
    "rtl/orthosie_lane.v",
    "rtl/orthosie_slice.v",
    "rtl/orthosie_input.v",
    "rtl/orthosie_merge.v",
    "rtl/orthosie_mask.v",
    "rtl/orthosie_cube_stage.v",
    "rtl/orthosie.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cube_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cube_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "orthosie_tb",
    "files": ["tb/orthosie_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_range",
      "+test=idle",
      "+test=gaps",
      "+test=config",
      "+test=priming",
      "+test=floor",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_cube",
      "+test=reset_both",
      "+test=wake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/orthosie_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "orthosie_slice"],
  "platform": "asap7",
  "flow": {
    "config": "flow/orthosie/config.mk",
    "sdc": ["constraints/orthosie_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
