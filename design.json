{
  "top": "tlsrx",
  "files": [
    "rtl/tlsrx_pkg.sv",
    "rtl/tlsrx_clock_gate.sv",
    "rtl/tlsrx_sram_256x128.sv",
    "rtl/tlsrx_sram_256x64.sv",
    "rtl/tlsrx_clock_divider.sv",
    "rtl/tlsrx_front_end.sv",
    "rtl/tlsrx_header_search.sv",
    "rtl/tlsrx_candidate_tracker.sv",
    "rtl/tlsrx_egress_buffer.sv",
    "rtl/tlsrx_resume_marker.sv",
    "rtl/tlsrx_gf128_multiplier.sv",
    "rtl/tlsrx_tag_checker.sv",
    "rtl/tlsrx_aes_sbox.sv",
    "rtl/tlsrx_aes_engine.sv",
    "rtl/tlsrx_key_store.sv",
    "rtl/tlsrx_event_queue.sv",
    "rtl/tlsrx_revision.sv",
    "rtl/tlsrx_cfg_regs.sv",
    "rtl/tlsrx.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "tlsrx_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/TIEHIx1_ASAP7_75t_L.v",
      "tb/models/TIELOx1_ASAP7_75t_L.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/tlsrx_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=recovery13",
      "+test=recovery12",
      "+test=nomatch",
      "+test=shorts",
      "+test=events",
      "+test=timeout",
      "+test=resets",
      "+test=review",
      "+test=protocol",
      "+test=tracker",
      "+test=resumes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tlsrx_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tlsrx_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Power Implementation of a High-Throughput Multi-core AES Encryption Architecture",
      "Design and Implementation of Low Power AES Based Crypto-Processor"
    ]
  }
}
