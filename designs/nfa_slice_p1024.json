{
  "top": "nfa_slice",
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
    "rtl/nfa_slice.sv"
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
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "nfa_engine_tb",
    "files": [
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
      "rtl/nfa_engine.sv",
      "rtl/models/fakeram7_64x256.sv",
      "rtl/models/fakeram_256x64.sv",
      "rtl/models/fakeram7_64x28.sv",
      "tb/nfa_model.sv",
      "tb/nfa_scoreboard.sv",
      "tb/nfa_stimulus.sv",
      "tb/nfa_ahb_master.sv",
      "tb/nfa_stream_source.sv",
      "tb/nfa_stream_sink.sv",
      "tb/nfa_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/nfa_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nfa_slice/config.mk",
    "sdc": [
      "constraints/nfa_slice.func.sdc",
      "constraints/nfa_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
