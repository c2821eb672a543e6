{
  "top": "nfa_engine",
  "files": [
    "rtl/nfa_pkg.sv",
    "rtl/nfa_clock_gate.sv",
    "rtl/nfa_sram_64x256.sv",
    "rtl/nfa_slice_gate.sv",
    "rtl/nfa_slice_config.sv",
    "rtl/nfa_slice_lookup.sv",
    "rtl/nfa_slice_class.sv",
    "rtl/nfa_slice_queue.sv",
    "rtl/nfa_slice_context.sv",
    "rtl/nfa_slice_hits.sv",
    "rtl/nfa_slice_slot.sv",
    "rtl/nfa_slice_first.sv",
    "rtl/nfa_slice_vector.sv",
    "rtl/nfa_slice_band.sv",
    "rtl/nfa_slice_group.sv",
    "rtl/nfa_slice.sv",
    "rtl/nfa_sync.sv",
    "rtl/nfa_reset_sync.sv",
    "rtl/nfa_sram_256x64.sv",
    "rtl/nfa_sram_64x28.sv",
    "rtl/nfa_segment_buffer.sv",
    "rtl/nfa_ingress.sv",
    "rtl/nfa_normalizer.sv",
    "rtl/nfa_flow_table.sv",
    "rtl/nfa_broadcast.sv",
    "rtl/nfa_merge.sv",
    "rtl/nfa_core_regs.sv",
    "rtl/nfa_ahb_slave.sv",
    "rtl/nfa_engine.sv"
  ],
  "inc": [],
  "defines": [
    "NFA_POSITIONS=1024"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.694,
      "target_ns": 0.694
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "sync": false
    }
  ],
  "bench": {
    "top": "nfa_engine_tb",
    "files": [
      "rtl/models/fakeram7_64x256.sv",
      "rtl/models/fakeram_256x64.sv",
      "rtl/models/fakeram7_64x28.sv",
      "tb/nfa_model.sv",
      "tb/nfa_stimulus.sv",
      "tb/nfa_scoreboard.sv",
      "tb/nfa_ahb_master.sv",
      "tb/nfa_stream_source.sv",
      "tb/nfa_stream_sink.sv",
      "tb/nfa_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=streams",
      "+test=decode",
      "+test=flows",
      "+test=reload",
      "+test=idle_events",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_minimum",
      "+test=reset_sweep",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/nfa_model.sv",
  "macros": [
    "nfa_slice",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nfa_engine/config.mk",
    "sdc": [
      "constraints/nfa_engine.func.sdc",
      "constraints/nfa_engine.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
