# eight-slot derivative: clk_core at 1.06 GHz, port budgets as at the mission grade
set clk_core_period 943
source [file join [file dirname [info script]] tlsrx_func_common.sdc]

# memory checks
# The memories' setup and hold times come from a typical view alone, 50 ps each. The kit's registers
# need 1.7 times their typical setup at SS, and its cells take 1.4 times their typical delay, so the
# memories' checks get 35 ps of setup and 20 ps of hold on top of the clock's uncertainty. A pin's
# uncertainty replaces the clock's, so the values below hold both.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] -filter "lib_pin_name == clk"]
set_clock_uncertainty -setup [expr {30 + 35}] $memory_clock_pins
set_clock_uncertainty -hold [expr {10 + 20}] $memory_clock_pins
