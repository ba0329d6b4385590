{
  "top": "orthosie",
  "files": [
    "build/alarm/src/rtl/orthosie_sync.v",
    "build/alarm/src/rtl/orthosie_clock_gate.v",
    "build/alarm/src/rtl/orthosie_sram_256x128.v",
    "build/alarm/src/rtl/orthosie_sram_256x32.v",
    "build/alarm/src/rtl/orthosie_sram_256x64.v",
    "build/alarm/src/rtl/orthosie_lane.v",
    "build/alarm/src/rtl/orthosie_slice.v",
    "build/alarm/src/rtl/orthosie_input.v",
    "build/alarm/src/rtl/orthosie_merge.v",
    "build/alarm/src/rtl/orthosie_mask.v",
    "build/alarm/src/rtl/orthosie_cube_stage.v",
    "build/alarm/src/rtl/orthosie.v"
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
    "files": ["build/alarm/src/tb/orthosie_tb.sv"],
    "inc": [],
    "data": ["build/alarm/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/alarm/src/tests/cases",
      "+test=short_range +cases=build/alarm/src/tests/cases",
      "+test=gaps +cases=build/alarm/src/tests/cases",
      "+test=config +cases=build/alarm/src/tests/cases",
      "+test=backpressure +cases=build/alarm/src/tests/cases",
      "+test=reset_core +cases=build/alarm/src/tests/cases",
      "+test=reset_both +cases=build/alarm/src/tests/cases",
      "+test=alarm_last_beat +cases=build/alarm/src/tests/cases",
      "+test=alarm_staging +cases=build/alarm/src/tests/cases",
      "+test=alarm_limits +cases=build/alarm/src/tests/cases",
      "+test=alarm_overrun +cases=build/alarm/src/tests/cases",
      "+test=alarm_reset +cases=build/alarm/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/alarm/src/model/orthosie_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "orthosie_slice"],
  "platform": "asap7",
  "flow": {
    "config": "flow/orthosie/config.mk",
    "sdc": ["constraints/orthosie_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
