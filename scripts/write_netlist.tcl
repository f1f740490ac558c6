# the netlist of a saved layout stage, for the equivalence check
read_db $::env(LAYOUT_ODB)
write_verilog $::env(LAYOUT_VERILOG)
