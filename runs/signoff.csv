name,figure,value
tlsrx,bench_beats_per_cycle,1
tlsrx,bench_latency_cycles,6
tlsrx,cell_area_um2,9418.69
tlsrx,core_area_um2,43108.3
tlsrx,die_area_um2,46774.7
tlsrx,excepted_endpoints,0
tlsrx,exceptions,4
tlsrx,hold_slack_ns,0.00727
tlsrx,period_ns,0.943
tlsrx,power_mw,35.6123
tlsrx,setup_slack_ns,0.069392
tlsrx,synth_cells,54886
tlsrx,timed_endpoints,44584
tlsrx,wire_length_um,623703
tlsrx_fast,bench_beats_per_cycle,1
tlsrx_fast,bench_latency_cycles,6
tlsrx_fast,cell_area_um2,9418.69
tlsrx_fast,core_area_um2,43108.3
tlsrx_fast,die_area_um2,46774.7
tlsrx_fast,excepted_endpoints,0
tlsrx_fast,exceptions,4
tlsrx_fast,hold_slack_ns,0.00727
tlsrx_fast,period_ns,0.893
tlsrx_fast,power_mw,36.6164
tlsrx_fast,setup_slack_ns,0.019392
tlsrx_fast,synth_cells,54886
tlsrx_fast,timed_endpoints,44584
tlsrx_fast,wire_length_um,623703
tlsrx_s8,bench_beats_per_cycle,1
tlsrx_s8,bench_latency_cycles,6
tlsrx_s8,cell_area_um2,11391.5
tlsrx_s8,core_area_um2,53330.7
tlsrx_s8,die_area_um2,57359.4
tlsrx_s8,excepted_endpoints,0
tlsrx_s8,exceptions,4
tlsrx_s8,hold_slack_ns,0.010816
tlsrx_s8,period_ns,0.943
tlsrx_s8,power_mw,45.5116
tlsrx_s8,setup_slack_ns,0.017336
tlsrx_s8,synth_cells,66182
tlsrx_s8,timed_endpoints,53598
tlsrx_s8,wire_length_um,786052
