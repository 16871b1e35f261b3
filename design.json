{
  "top": "exposure_bank",
  "files": [
    "rtl/exposure_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_2048x39.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/notional_multiplier.sv",
    "rtl/event_intake.sv",
    "rtl/table_access.sv",
    "rtl/hazard_window.sv",
    "rtl/exposure_update.sv",
    "rtl/rule_unit.sv",
    "rtl/verdict_merge.sv",
    "rtl/exposure_core.sv",
    "rtl/reg_port.sv",
    "rtl/reg_map.sv",
    "rtl/exposure_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.2412, "target_ns": 1.2412},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "exposure_bank_tb",
    "files": ["tb/exposure_bank_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=hazards", "+test=rules", "+test=regport",
                 "+test=ecc", "+test=inject", "+test=reset_core", "+test=reset_reg", "+test=init"]
  },
  "spec": "doc/specification.rst",
  "model": "model/exposure_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/exposure_bank.sdc"]},
  "goal": {"figure": "bench_events_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
