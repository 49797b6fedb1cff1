{
  "top": "belluno_cfr",
  "files": [
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_coeff_ram.sv",
    "rtl/cfr_clipper.sv",
    "rtl/cfr_tap_line.sv",
    "rtl/cfr_filter_bank.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_subtract.sv",
    "rtl/cfr_iteration.sv",
    "rtl/cfr_stream_in.sv",
    "rtl/cfr_settings_cdc.sv",
    "rtl/cfr_ahb_regs.sv",
    "rtl/cfr_obs_pipe.sv",
    "rtl/belluno_cfr.sv"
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
      "tb/cfr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
      "+test=settings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cfr_model.py",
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
