tb/models/ICGx1_ASAP7_75t_R.v
rtl/tlsrx_clock_gate.sv
rtl/tlsrx_header_search.sv
tests/unit/header_search/tb_header_search.sv
