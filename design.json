{
  "top": "catamarca_rae",
  "files": [
    "rtl/rae_pkg.sv",
    "rtl/rae_sync.sv",
    "rtl/rae_reset_sync.sv",
    "rtl/rae_clock_gate.sv",
    "rtl/rae_ctx_ram.sv",
    "rtl/rae_stage_ram.sv",
    "rtl/rae_desc_ram.sv",
    "rtl/rae_crc32c.sv",
    "rtl/rae_ctx_pipe.sv",
    "rtl/rae_hdr_extract.sv",
    "rtl/rae_ingress_port.sv",
    "rtl/rae_ingress.sv",
    "rtl/rae_boundary.sv",
    "rtl/rae_aligner.sv",
    "rtl/rae_stage_fifo.sv",
    "rtl/rae_egress.sv",
    "rtl/rae_desc_queue.sv",
    "rtl/rae_ctrl.sv",
    "rtl/rae_idle_flush.sv",
    "rtl/rae_ref_timer.sv",
    "rtl/catamarca_rae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ref_clk",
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
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "catamarca_rae_tb",
    "files": [
      "model/rae_model.sv",
      "tb/rae_stimulus.sv",
      "tb/rae_scoreboard.sv",
      "tb/rae_bench.sv",
      "tb/catamarca_rae_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=long",
      "+test=config",
      "+test=reset",
      "+test=flush",
      "+test=backpressure",
      "+test=framing",
      "+test=insertion",
      "+test=banks",
      "+test=reset +seed=2",
      "+test=backpressure +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rae_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
