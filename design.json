{
  "top": "pktz",
  "files": [
    "rtl/pktz_pkg.sv",
    "rtl/pktz_sync.sv",
    "rtl/pktz_reset_sync.sv",
    "rtl/pktz_clock_gate.sv",
    "rtl/pktz_sram.sv",
    "rtl/pktz_fbus_pipe.sv",
    "rtl/pktz_config.sv",
    "rtl/pktz_ring_node.sv",
    "rtl/pktz_ingress.sv",
    "rtl/pktz_bank_slice.sv",
    "rtl/pktz_crossbar.sv",
    "rtl/pktz_packet_sched.sv",
    "rtl/pktz_addr_gen.sv",
    "rtl/pktz_rotator.sv",
    "rtl/pktz_header.sv",
    "rtl/pktz_output.sv",
    "rtl/pktz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pktz_tb",
    "files": [
      "tb/pktz_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=line_end",
      "+test=backpressure",
      "+test=ring_wrap",
      "+test=registers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_handshake",
      "+test=all_resets +verilator+rand+reset+2",
      "+test=stream_errors",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pktz_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pktz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
