rtl/tlsrx_pkg.sv
tests/unit/arithmetic/tb_prefix_sum.sv
