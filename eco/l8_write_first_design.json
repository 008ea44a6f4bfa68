{
  "top": "ahe",
  "files": [
    "build/write_first/ahe_l8/src/rtl/ahe_pkg.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_clock_gate.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_ucode_ram.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_ctx_ram.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_stage_ram.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_row_queue.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_lane.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_lane_pair.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_intake.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_sequencer.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_texel_port.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_verdict_port.sv",
    "build/write_first/ahe_l8/src/rtl/ahe_ctl.sv",
    "build/write_first/ahe_l8/src/rtl/ahe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ahe_tb",
    "files": [
      "build/write_first/ahe_l8/src/tb/ahe_model.sv",
      "build/write_first/ahe_l8/src/tb/ahe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=quarter_load",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_ctl,texdefer",
      "+test=reset_both",
      "+test=backpressure",
      "+test=axi,responses,write_first",
      "+test=programs",
      "+test=stray",
      "+test=partial",
      "+test=hazards,slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/write_first/ahe_l8/src/tb/ahe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l8/config.mk",
    "sdc": [
      "constraints/ahe_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_hit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
