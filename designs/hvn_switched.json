{
  "top": "hvn_switched",
  "files": [
    "rtl/hvn_pkg.sv",
    "rtl/hvn_bank.sv",
    "rtl/hvn_clock_gate.sv",
    "rtl/hvn_context.sv",
    "rtl/hvn_context_ram.sv",
    "rtl/hvn_engine.sv",
    "rtl/hvn_ingress.sv",
    "rtl/hvn_lane.sv",
    "rtl/hvn_normalizer.sv",
    "rtl/hvn_record.sv",
    "rtl/hvn_switched.sv",
    "rtl/hvn_verdict.sv"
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
  "model": "model/hvn_model.py",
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
      "rtl/hvn_cfg_decoder.sv",
      "rtl/hvn_clamp.sv",
      "rtl/hvn_class_map.sv",
      "rtl/hvn_merger.sv",
      "rtl/hvn_power.sv",
      "rtl/hvn_queue.sv",
      "rtl/hvn_reset.sv",
      "rtl/hvn_reset_sync.sv",
      "rtl/hvn_skid.sv",
      "rtl/hvn_sync.sv",
      "rtl/hvn_top.sv",
      "rtl/hvn_test_select.sv",
      "tb/hvn_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/normalize.memh"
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
