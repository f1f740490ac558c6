tb/models/ICGx1_ASAP7_75t_R.v
tb/models/TIEHIx1_ASAP7_75t_L.v
tb/models/TIELOx1_ASAP7_75t_L.v
tb/models/fakeram_256x128.v
rtl/tlsrx_pkg.sv
rtl/tlsrx_clock_gate.sv
rtl/tlsrx_sram_256x128.sv
rtl/tlsrx_clock_divider.sv
rtl/tlsrx_revision.sv
rtl/tlsrx_cfg_regs.sv
rtl/tlsrx_key_store.sv
rtl/tlsrx_event_queue.sv
tests/unit/config/tb_config.sv
