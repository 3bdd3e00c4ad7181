{
  "top": "hvn_switched",
  "files": [
    "build/eco/src/rtl/hvn_pkg.sv",
    "build/eco/src/rtl/hvn_bank.sv",
    "build/eco/src/rtl/hvn_clock_gate.sv",
    "build/eco/src/rtl/hvn_context.sv",
    "build/eco/src/rtl/hvn_context_ram.sv",
    "build/eco/src/rtl/hvn_engine.sv",
    "build/eco/src/rtl/hvn_ingress.sv",
    "build/eco/src/rtl/hvn_lane.sv",
    "build/eco/src/rtl/hvn_normalizer.sv",
    "build/eco/src/rtl/hvn_record.sv",
    "build/eco/src/rtl/hvn_switched.sv",
    "build/eco/src/rtl/hvn_verdict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/hvn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_input_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "hvn_tb",
    "files": [
      "build/eco/src/rtl/hvn_cfg_decoder.sv",
      "build/eco/src/rtl/hvn_clamp.sv",
      "build/eco/src/rtl/hvn_class_map.sv",
      "build/eco/src/rtl/hvn_merger.sv",
      "build/eco/src/rtl/hvn_power.sv",
      "build/eco/src/rtl/hvn_queue.sv",
      "build/eco/src/rtl/hvn_reset.sv",
      "build/eco/src/rtl/hvn_reset_sync.sv",
      "build/eco/src/rtl/hvn_skid.sv",
      "build/eco/src/rtl/hvn_sync.sv",
      "build/eco/src/rtl/hvn_top.sv",
      "build/eco/src/rtl/hvn_test_select.sv",
      "build/eco/src/tb/hvn_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases/normalize.memh"
    ],
    "seconds": 40,
    "instance": "dut.u_switched",
    "plusargs": [
      "+test=workload",
      "+test=short_values",
      "+test=stream_switch",
      "+test=escapes",
      "+test=config",
      "+test=backpressure",
      "+test=reset_block",
      "+test=reset_switched",
      "+test=reset_both",
      "+test=power",
      "+test=full_tables",
      "+test=htab"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hvn_switched.sdc"
    ]
  }
}
