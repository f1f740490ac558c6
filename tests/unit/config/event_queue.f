tb/models/ICGx1_ASAP7_75t_R.v
rtl/tlsrx_pkg.sv
rtl/tlsrx_clock_gate.sv
rtl/tlsrx_event_queue.sv
tests/unit/config/tb_event_queue.sv
