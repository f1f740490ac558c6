# scan shift clock on the clk_core pin
create_clock -name clk_shift -period 10000 [get_ports clk_core]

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

# test_mode holds the clk_cfg divider's gate open, so both domains shift on clk_shift
set_case_analysis 1 [get_ports test_mode]

# scan_en selects the scan input of every flip-flop and holds the other clock gates open while shifting
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

# every port has 4 ns of the shift cycle outside, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk_shift]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$shift_clock -max 4000 $inputs
set_input_delay {*}$shift_clock -min 0 $inputs
set_output_delay {*}$shift_clock -max 4000 $outputs
set_output_delay {*}$shift_clock -min 0 $outputs
