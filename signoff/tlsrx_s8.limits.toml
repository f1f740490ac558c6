# tlsrx_s8: the derivative of the slice with eight candidate slots per flow and eleven memories
# (candidate lists in five 256x128), flat, on ASAP7 cut to M1 to M7, clk_core at 1.06 GHz

kind = "block"
kit = "asap7"

# about 62,000 instances (51,356 at four slots and about 2,650 for each further slot),
# doubled as a ceiling against synthesis settings
cells = 124000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# memory power for IR analysis
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2

# clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# port budgets by interface, functional mode
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["evt_*", "cfg_phase"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["rst_*", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained 64-byte segments: one beat in and out per cycle
[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

# ingress port register to egress port register
[[goal]]
figure = "bench_latency_cycles"
max = 9

# outline at 48% utilization and 1.6:1: about 11,050 um2 of routed cells with taps and
# 14,045 um2 of macros (nine 256x128, two 256x64) need a core of about 52,300 um2, about
# 300.0 x 187.5 um (56,250 um2) of die with the present core ring; the bound leaves 5% for the
# cell estimate
[[goal]]
figure = "die_area_um2"
max = 59000
