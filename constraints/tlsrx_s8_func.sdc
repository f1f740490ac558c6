# eight-slot derivative: clk_core at 1.06 GHz, port budgets as at the mission grade
set clk_core_period 943
source [file join [file dirname [info script]] tlsrx_func_common.sdc]

