tb/models/ICGx1_ASAP7_75t_R.v
rtl/tlsrx_clock_gate.sv
rtl/tlsrx_aes_sbox.sv
rtl/tlsrx_aes_engine.sv
tests/unit/aes/aes_model.sv
tests/unit/aes/tb_aes_engine.sv
