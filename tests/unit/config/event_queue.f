rtl/tlsrx_pkg.sv
rtl/tlsrx_event_queue.sv
tests/unit/config/tb_event_queue.sv
