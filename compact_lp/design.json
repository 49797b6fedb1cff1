{
  "top": "belluno_cfr",
  "files": [
    "build/compact_lp/src/rtl/cfr_clock_gate.sv",
    "build/compact_lp/src/rtl/cfr_sync.sv",
    "build/compact_lp/src/rtl/cfr_reset_sync.sv",
    "build/compact_lp/src/rtl/cfr_coeff_ram.sv",
    "build/compact_lp/src/rtl/cfr_clipper.sv",
    "build/compact_lp/src/rtl/cfr_tap_line.sv",
    "build/compact_lp/src/rtl/cfr_filter_bank.sv",
    "build/compact_lp/src/rtl/cfr_delay_line.sv",
    "build/compact_lp/src/rtl/cfr_subtract.sv",
    "build/compact_lp/src/rtl/cfr_iteration.sv",
    "build/compact_lp/src/rtl/cfr_stream_in.sv",
    "build/compact_lp/src/rtl/cfr_clip_count.sv",
    "build/compact_lp/src/rtl/cfr_settings_cdc.sv",
    "build/compact_lp/src/rtl/cfr_ahb_regs.sv",
    "build/compact_lp/src/rtl/cfr_obs_pipe.sv",
    "build/compact_lp/src/rtl/belluno_cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "build/mrev/src/tb/cfr_tb.sv"
    ],
    "inc": [
      "build/mrev/src/tb"
    ],
    "data": [
      "build/mrev/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=profile",
      "+test=threshold",
      "+test=grid",
      "+test=ahb",
      "+test=compute_reset",
      "+test=fabric_reset",
      "+test=settings",
      "+test=clip_count",
      "+test=register_map"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/mrev/src/model/cfr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "latency_margin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
