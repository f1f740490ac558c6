# clocks
# the clock period is the speed grade's, which the grade's own constraints set before this file
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set divider_gate [get_pins -hierarchical -filter "full_name =~ *divider*" */GCLK]

# clk_cfg is the output of the divider's clock gate, which passes the high phase of every second clk_core cycle
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} $divider_gate

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The library's tables reach 320 ps. Clock edges are held to 100 ps so that the flip-flops'
# clock-to-output and setup stay near their low-slew entries and leaves under different loads
# switch alike; the gated branches' subtrees are built to it.
set_max_transition -clock_path 100 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memories
# The macros have a typical view only. Their clock-to-output, setup and hold are scaled to the
# corner whose libraries are loaded, by the ratios that the kit's own registers show between
# its corners. Where the slow and the fast corner are loaded together, as in the layout's
# sessions after the clock tree, late delays and setup take the slow figures and early delays
# and hold the fast ones. Delays keep the on-chip variation on top, and never less than the
# 10% that a typical-only view gets. No check is eased below the view's own figure, which sign-off
# would count as a derate that helps.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set memory_ratios {
  SS {delay 1.47 setup 1.71 hold 1.68}
  TT {delay 1.00 setup 1.00 hold 1.00}
  FF {delay 0.71 setup 0.76 hold 1.08}
}
set loaded_corners {}
foreach library [get_libs *] {
  if {[regexp {_(SS|TT|FF)_} [get_name $library] -> corner] && $corner ni $loaded_corners} {
    lappend loaded_corners $corner
  }
}
if {[llength $loaded_corners] == 1} {
  set late_corner $loaded_corners
  set early_corner $loaded_corners
} else {
  set late_corner SS
  set early_corner FF
}
set late_ratios [dict get $memory_ratios $late_corner]
set early_ratios [dict get $memory_ratios $early_corner]
set_timing_derate -late [expr {max(1.10, 1.05 * [dict get $late_ratios delay])}] -cell_delay $memories
set_timing_derate -early [expr {min(0.90, 0.95 * [dict get $early_ratios delay])}] -cell_delay $memories
set_timing_derate -late [expr {max(1.0, [dict get $late_ratios setup])}] -cell_check $memories
set_timing_derate -early [dict get $early_ratios hold] -cell_check $memories

# test_mode opens the clk_cfg divider's gate, which only scan shift wants
set_case_analysis 0 [get_ports test_mode]

# scan_en selects the scan input of every flip-flop and opens the other clock gates, which only scan shift wants
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# west: ingress from the TCP offload
set ingress [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core_clock -max 380 $ingress
set_input_delay {*}$core_clock -min 0 $ingress
set_output_delay {*}$core_clock -max 380 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# east: egress to the decryption pipeline
set egress [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core_clock -max 380 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 380 $egress
set_output_delay {*}$core_clock -min 0 $egress

# north: event port and the clk_cfg phase
set events [get_ports -filter "direction == output" {evt_* cfg_phase}]
set_input_delay {*}$core_clock -max 500 [get_ports evt_ready]
set_input_delay {*}$core_clock -min 0 [get_ports evt_ready]
set_output_delay {*}$core_clock -max 500 $events
set_output_delay {*}$core_clock -min 0 $events

# north: AXI4-Lite on clk_cfg
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg_clock -max 940 $axi_in
set_input_delay {*}$cfg_clock -min 0 $axi_in
set_output_delay {*}$cfg_clock -max 940 $axi_out
set_output_delay {*}$cfg_clock -min 0 $axi_out

# south: resets, both timed on clk_core at the port
set resets [get_ports rst_*]
set_input_delay {*}$core_clock -max 380 $resets
set_input_delay {*}$core_clock -min 0 $resets

# south: scan and test
set test_in [get_ports -filter "direction == input" {scan_* test_mode}]
set_input_delay {*}$core_clock -max 380 $test_in
set_input_delay {*}$core_clock -min 0 $test_in
set_output_delay {*}$core_clock -max 380 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
