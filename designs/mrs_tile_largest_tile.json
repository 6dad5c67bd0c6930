{
  "top": "mrs_tile",
  "files": [
    "rtl/mrs_pkg.sv",
    "rtl/mrs_clock_gate.sv",
    "rtl/mrs_madd_stage.sv",
    "rtl/mrs_modmuladd.sv",
    "rtl/mrs_tile_fwd_input.sv",
    "rtl/mrs_tile_frame_buffer.sv",
    "rtl/mrs_tile_config.sv",
    "rtl/mrs_tile_operand.sv",
    "rtl/mrs_tile_output.sv",
    "rtl/mrs_tile_return.sv",
    "rtl/mrs_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "s_rst_n", "active": "low", "sync": true},
  "bench": {"top": "moorea_mrs_tb", "files": ["rtl/mrs_sync.sv", "rtl/mrs_reset_control.sv", "rtl/mrs_input_queue.sv", "rtl/mrs_serializer.sv", "rtl/mrs_collector.sv", "rtl/mrs_apb_slave.sv", "rtl/mrs_load_control.sv", "rtl/moorea_mrs.sv", "tb/moorea_mrs_tb.sv"], "inc": [], "data": ["tests/cases"], "instance": "dut.u_tile_02", "plusargs": ["+test=workload", "+test=latency", "+test=protocol", "+test=core_reset", "+test=apb_reset", "+test=sweep_core_reset", "+test=sweep_apb_reset", "+test=reset_min", "+test=random", "+test=scrambled"]},
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/mrs_tile_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
