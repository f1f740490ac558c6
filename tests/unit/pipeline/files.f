tb/models/ICGx1_ASAP7_75t_R.v
rtl/tlsrx_pkg.sv
rtl/tlsrx_clock_gate.sv
tb/models/fakeram_256x64.v
tb/models/fakeram_256x128.v
rtl/tlsrx_sram_256x64.sv
rtl/tlsrx_sram_256x128.sv
rtl/tlsrx_header_search.sv
rtl/tlsrx_egress_buffer.sv
rtl/tlsrx_front_end.sv
rtl/tlsrx_candidate_tracker.sv
rtl/tlsrx_resume_marker.sv
tests/unit/pipeline/tb_pipeline.sv
