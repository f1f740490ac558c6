# synthesis of the slice at the slow corner; make passes the inputs in the environment
set out $::env(SYNTH_OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# libraries: standard cells of every Vt, the first setting the units, then the memories
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# cells: no scan flop before the swap, no flop without a scan twin, none of the thin cells that crowd pins
set_dont_use {
  SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SLVT counts as larger than its twins, to hold its share of instances down
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# the top and the defines of the configuration
set top $::env(SYNTH_TOP)
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines -ignore_assertions $::env(SYNTH_FILES)

# registers as the RTL names them, with their own polarity, for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay groups of cells, so that the flat netlist names each cell's unit
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
foreach clock {clk_core clk_cfg} {
  if {[llength [get_clocks -quiet $clock]] != 1} { error "the constraints make no clock $clock" }
}

# port budgets count from the registers' clock edge, as sign-off takes them from the mean arrival
set_clock_latency 0 [all_clocks]

# instantiated clock gates stay, also one that is always open
set clock_gates [get_cells -hierarchical u_icg]
if {![llength $clock_gates]} { error "no clock gate found" }
set_dont_touch $clock_gates

# both ties of every revision bit stay, the open one too, so that a revision is changed in metal
set revision_ties [get_cells -hierarchical *u_tie_*]
if {[llength $revision_ties] != 16} { error "expected 16 revision ties, found [llength $revision_ties]" }
set_dont_touch $revision_ties

synthesize -effort high -stages $out/stages
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist -flat -paths $out/$top.v
