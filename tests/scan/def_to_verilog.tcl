foreach lef $env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $env(NETLIST_DEF)

# taps, fill and decaps have no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(NETLIST_OUT)
