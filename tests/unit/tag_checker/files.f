rtl/tlsrx_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.v
rtl/tlsrx_clock_gate.sv
rtl/tlsrx_gf128_multiplier.sv
rtl/tlsrx_tag_checker.sv
tests/unit/tag_checker/tb_tag_checker.sv
