# mission grade: clk_core at 1.06 GHz
set clk_core_period 943
source [file join [file dirname [info script]] tlsrx_func_common.sdc]
