{
  "top": "exposure_bank",
  "files": [
    "build/eco22/src/rtl/exposure_pkg.sv",
    "build/eco22/src/rtl/clock_gate.sv",
    "build/eco22/src/rtl/sync_2ff.sv",
    "build/eco22/src/rtl/reset_sync.sv",
    "build/eco22/src/rtl/sram_256x128.sv",
    "build/eco22/src/rtl/sram_256x256.sv",
    "build/eco22/src/rtl/sram_2048x39.sv",
    "build/eco22/src/rtl/secded_encode.sv",
    "build/eco22/src/rtl/secded_decode.sv",
    "build/eco22/src/rtl/notional_multiplier.sv",
    "build/eco22/src/rtl/event_intake.sv",
    "build/eco22/src/rtl/table_access.sv",
    "build/eco22/src/rtl/hazard_window.sv",
    "build/eco22/src/rtl/exposure_update.sv",
    "build/eco22/src/rtl/rule_unit.sv",
    "build/eco22/src/rtl/verdict_merge.sv",
    "build/eco22/src/rtl/exposure_core.sv",
    "build/eco22/src/rtl/reg_port.sv",
    "build/eco22/src/rtl/reg_map.sv",
    "build/eco22/src/rtl/exposure_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1408,
      "target_ns": 1.1408
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "exposure_bank_tb",
    "files": [
      "build/eco22/src/tb/exposure_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco22/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=rules",
      "+test=regport",
      "+test=ecc",
      "+test=inject",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=init",
      "+test=kill_errors",
      "+test=kill_races"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco22/src/model/exposure_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/exposure_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
