rtl/tlsrx_pkg.sv
rtl/tlsrx_header_search.sv
tests/unit/header_search/tb_header_search.sv
