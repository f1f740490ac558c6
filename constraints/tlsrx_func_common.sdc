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

# the memory macros have a typical view only
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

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
