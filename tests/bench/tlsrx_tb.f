rtl/tlsrx_pkg.sv
rtl/tlsrx_clock_gate.sv
rtl/tlsrx_sram_256x128.sv
rtl/tlsrx_sram_256x64.sv
rtl/tlsrx_clock_divider.sv
rtl/tlsrx_front_end.sv
rtl/tlsrx_header_search.sv
rtl/tlsrx_candidate_tracker.sv
rtl/tlsrx_egress_buffer.sv
rtl/tlsrx_resume_marker.sv
rtl/tlsrx_gf128_multiplier.sv
rtl/tlsrx_tag_checker.sv
rtl/tlsrx_aes_sbox.sv
rtl/tlsrx_aes_engine.sv
rtl/tlsrx_key_store.sv
rtl/tlsrx_event_queue.sv
rtl/tlsrx_revision.sv
rtl/tlsrx_cfg_regs.sv
rtl/tlsrx.sv
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/TIEHIx1_ASAP7_75t_L.v
tb/models/TIELOx1_ASAP7_75t_L.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/tlsrx_tb.sv
