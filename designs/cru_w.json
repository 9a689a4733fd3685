{
  "top": "cru",
  "files": [
    "rtl/cru_sync.v",
    "rtl/cru_clock_gate.v",
    "rtl/cru_sram_w.v",
    "rtl/cru_scan_gate.v",
    "rtl/cru_test_phase_table.v",
    "rtl/cru_delay_w.v",
    "rtl/cru_input.v",
    "rtl/cru_pilot.v",
    "rtl/cru_smoother.v",
    "rtl/cru_cfg.v",
    "rtl/cru_interp.v",
    "rtl/cru_coarse.v",
    "rtl/cru_bps_lane.v",
    "rtl/cru_bps_window.v",
    "rtl/cru_bps_select.v",
    "rtl/cru_slip.v",
    "rtl/cru_rotator.v",
    "rtl/cru.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cru_tb",
    "files": [
      "tb/cru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=modswitch",
      "+test=pilots",
      "+test=slip",
      "+test=arith",
      "+test=framing",
      "+test=reset_core",
      "+test=reset_cfg +reset_request",
      "+test=reset_both",
      "+test=config",
      "+test=gaps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cru_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/cru_func.sdc"
    ]
  },
  "goal": {
    "figure": "symbols_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
