{
  "top": "pacg",
  "files": [
    "rtl/pacg_sync.sv",
    "rtl/pacg_reset_sync.sv",
    "rtl/pacg_clock_gate.sv",
    "rtl/pacg_table_ram.sv",
    "rtl/pacg_apb_bridge.sv",
    "rtl/pacg_control.sv",
    "rtl/pacg_input.sv",
    "rtl/pacg_branch.sv",
    "rtl/pacg_phase_interp.sv",
    "rtl/pacg_phase_delay.sv",
    "rtl/pacg_table_pair.sv",
    "rtl/pacg_predistort.sv",
    "rtl/pacg_segment.sv",
    "rtl/pacg_output.sv",
    "rtl/pacg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pacg_tb",
    "files": [
      "tb/pacg_model.sv",
      "tb/pacg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=apb",
      "+test=startstop",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=corners",
      "+test=dwa_off",
      "+test=dpd_off",
      "+test=phase_delay",
      "+test=slopes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pacg_model.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/pacg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
