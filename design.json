{
  "top": "alnilam_cf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_switch.sv",
    "rtl/sram_256x32.sv",
    "rtl/sort_window.sv",
    "rtl/cluster_state.sv",
    "rtl/event_lane.sv",
    "rtl/frame_control.sv",
    "rtl/input_stage.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/threshold_unit.sv",
    "rtl/output_stage.sv",
    "rtl/alnilam_cf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pll",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_ref",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "clk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alnilam_cf_tb",
    "files": [
      "tb/alnilam_cf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=disorder",
      "+test=frames",
      "+test=config",
      "+test=delays",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_clock",
      "+test=reset_both",
      "+test=switch",
      "+test=sweep",
      "+test=history"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/alnilam_cf.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/alnilam_cf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Efficient Hybrid Engine to Perform Range Analysis and Allocate Integer Bit-widths for Arithmetic Circuits"
    ]
  }
}
