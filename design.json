{
  "top": "fxd",
  "files": [
    "rtl/fxd_pkg.sv",
    "rtl/fxd_clock_gate.sv",
    "rtl/fxd_control_pipe.sv",
    "rtl/fxd_csr_core.sv",
    "rtl/fxd_csr_front.sv",
    "rtl/fxd_decision.sv",
    "rtl/fxd_descriptor_ram.sv",
    "rtl/fxd_dictionary_hash.sv",
    "rtl/fxd_dictionary_ram.sv",
    "rtl/fxd_egress.sv",
    "rtl/fxd_framing.sv",
    "rtl/fxd_group_contexts.sv",
    "rtl/fxd_group_engine.sv",
    "rtl/fxd_group_stack.sv",
    "rtl/fxd_ingress.sv",
    "rtl/fxd_lane.sv",
    "rtl/fxd_msg_type_table.sv",
    "rtl/fxd_numeric_frame.sv",
    "rtl/fxd_numeric_point.sv",
    "rtl/fxd_numeric_value.sv",
    "rtl/fxd_numeric_window.sv",
    "rtl/fxd_record_builder.sv",
    "rtl/fxd_reject_queue.sv",
    "rtl/fxd_required.sv",
    "rtl/fxd_reset_sync.sv",
    "rtl/fxd_resets.sv",
    "rtl/fxd_staging_bank.sv",
    "rtl/fxd_staging_control.sv",
    "rtl/fxd_sync.sv",
    "rtl/fxd_tokenizer.sv",
    "rtl/fxd_tokenizer_align.sv",
    "rtl/fxd_tokenizer_field.sv",
    "rtl/fxd_tokenizer_scan.sv",
    "rtl/fxd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_csr",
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
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fxd_tb",
    "files": ["tb/fxd_model_pkg.sv", "tb/fxd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rejects",
      "+test=fields",
      "+test=groups",
      "+test=backpressure",
      "+test=quiesce",
      "+test=keys",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=corners",
      "+test=capacity",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fxd_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fxd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
