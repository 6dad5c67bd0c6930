{
  "top": "moorea_mrs",
  "files": [
    "build/eco/rtl/mrs_pkg.sv",
    "build/eco/rtl/mrs_clock_gate.sv",
    "build/eco/rtl/mrs_sync.sv",
    "build/eco/rtl/mrs_madd_stage.sv",
    "build/eco/rtl/mrs_modmuladd.sv",
    "build/eco/rtl/mrs_tile_fwd_input.sv",
    "build/eco/rtl/mrs_tile_frame_buffer.sv",
    "build/eco/rtl/mrs_tile_config.sv",
    "build/eco/rtl/mrs_tile_operand.sv",
    "build/eco/rtl/mrs_tile_output.sv",
    "build/eco/rtl/mrs_tile_return.sv",
    "build/eco/rtl/mrs_tile.sv",
    "build/eco/rtl/mrs_reset_control.sv",
    "build/eco/rtl/mrs_input_queue.sv",
    "build/eco/rtl/mrs_serializer.sv",
    "build/eco/rtl/mrs_collector.sv",
    "build/eco/rtl/mrs_core_status.sv",
    "build/eco/rtl/mrs_apb_slave.sv",
    "build/eco/rtl/mrs_load_control.sv",
    "build/eco/rtl/moorea_mrs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moorea_mrs_tb",
    "files": [
      "build/eco/tb/moorea_mrs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=protocol",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=sweep_core_reset",
      "+test=sweep_apb_reset",
      "+test=reset_min",
      "+test=random",
      "+test=scrambled",
      "+test=status",
      "+test=status_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "mrs_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/moorea_mrs_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
