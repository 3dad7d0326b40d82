{
  "top": "tru",
  "files": [
    "rtl/tru_pkg.sv",
    "rtl/tru_sync.sv",
    "rtl/tru_clock_gate.sv",
    "rtl/tru_clock_or3.sv",
    "rtl/tru_clock_mux.sv",
    "rtl/tru_sram_128x64.sv",
    "rtl/tru_clocks.sv",
    "rtl/tru_regs.sv",
    "rtl/tru_splitter.sv",
    "rtl/tru_hold_buffer.sv",
    "rtl/tru_egress.sv",
    "rtl/tru_tap_fifo.sv",
    "rtl/tru_tracker.sv",
    "rtl/tru_cpl_synth.sv",
    "rtl/tru_contain.sv",
    "rtl/tru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk_f",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk_d",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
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
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tru_tb",
    "files": [
      "tb/tru_tb_pkg.sv",
      "tb/tru_ref_model.sv",
      "tb/tru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rate_switch",
      "+test=degraded",
      "+test=ordering",
      "+test=hold",
      "+test=tracker",
      "+test=containment",
      "+test=errors",
      "+test=resets",
      "+test=reset_min_length",
      "+test=apb",
      "+test=lanes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tru_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}