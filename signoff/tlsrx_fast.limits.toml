# tlsrx_fast: the faster speed grade of the same slice and the same layout, clk_core at 1.12 GHz
# one slice of the TLS receive resynchronizer, flat, on ASAP7 cut to M1 to M7

kind = "block"
kit = "asap7"

# planned size of 50,000 instances, doubled as a ceiling against synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# memory power for IR analysis
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2

# clocks by mode: clk_core 1.12 GHz, clk_cfg divided by two; port budgets stay in picoseconds,
# since the neighbours' output and input paths do not shrink with the clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.786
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

# outline at 48% utilization and 1.6:1: 9,883 um2 of routed cells with taps and 11,236 um2 of
# macros need a core of 43,998 um2, about 276.2 x 172.7 um of die with the present core ring
[[goal]]
figure = "die_area_um2"
max = 47700
