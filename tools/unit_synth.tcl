# synthesis of one unit for tools/equiv_base.sh, with its registers as the RTL names them; the inputs come in
# the environment
set_thread_count $::env(THREADS)
foreach lib $::env(UNIT_LIBS) {
  read_liberty $lib
}
set_dont_use {SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}

set defines {}
foreach define $::env(UNIT_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $::env(UNIT_TOP) {*}$defines -ignore_assertions $::env(UNIT_FILES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# instantiated clock gates stay, also one that is always open
set clock_gates [get_cells -quiet -hierarchical u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
synthesize
write_netlist -flat $::env(UNIT_OUT)
