{
  "top": "pixel_pair",
  "files": [
    "rtl/pixel_pair.sv",
    "rtl/pixel_processor.sv",
    "rtl/blend_unit.sv",
    "rtl/span_fifo.sv",
    "rtl/texel_queue.sv",
    "rtl/written_map.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_sram.sv"
  ],
  "inc": [],
  "macros": [
    "fakeregfile_128x64"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rop_tb",
    "files": [
      "rtl/edge_walker.sv",
      "rtl/pipe_register.sv",
      "rtl/pipe_stage.sv",
      "rtl/register_block.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_tree.sv",
      "rtl/resolve_controller.sv",
      "rtl/rop.sv",
      "rtl/setup_intake.sv",
      "rtl/span_distributor.sv",
      "rtl/sync_2ff.sv",
      "rtl/texture_fill.sv",
      "rtl/texture_filter.sv",
      "rtl/texture_footprint.sv",
      "rtl/texture_queue.sv",
      "rtl/texture_sram.sv",
      "rtl/texture_tags.sv",
      "rtl/texture_unit.sv",
      "rtl/texture_walker.sv",
      "tb/rop_packets.sv",
      "tb/rop_model.sv",
      "tb/rop_stimulus.sv",
      "tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=core_reset",
      "+test=reset_fill",
      "+test=reg_reset",
      "+test=registers",
      "+test=backpressure",
      "+test=texture",
      "+test=pixel_ops",
      "+test=forwarding",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rop_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/pixel_pair.mk",
    "sdc": [
      "constraints/pixel_pair.func.sdc"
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
