# faster speed grade: clk_core at 1.12 GHz, port budgets as at the mission grade
set clk_core_period 893
source [file join [file dirname [info script]] tlsrx_func_common.sdc]
