{
  "top": "rop",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "pixel_pair"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rop_tb",
    "files": [
      "tb/rop_packets.sv",
      "tb/rop_model.sv",
      "tb/rop_stimulus.sv",
      "tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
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
  "spec": "doc/interface.rst",
  "model": "tb/rop_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/rop.mk",
    "sdc": [
      "constraints/rop.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_opaque_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
