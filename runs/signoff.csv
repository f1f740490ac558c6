name,figure,value
tlsrx,bench_beats_per_cycle,1
tlsrx,bench_latency_cycles,6
tlsrx,cell_area_um2,8988.56
tlsrx,core_area_um2,42130
tlsrx,die_area_um2,45746.3
tlsrx,excepted_endpoints,0
tlsrx,exceptions,4
tlsrx,hold_slack_ns,0.008578
tlsrx,period_ns,0.943
tlsrx,power_mw,35.4822
tlsrx,setup_slack_ns,0.06529
tlsrx,synth_cells,51356
tlsrx,timed_endpoints,42432
tlsrx,wire_length_um,606819
tlsrx_fast,bench_beats_per_cycle,1
tlsrx_fast,bench_latency_cycles,6
tlsrx_fast,cell_area_um2,8988.56
tlsrx_fast,core_area_um2,42130
tlsrx_fast,die_area_um2,45746.3
tlsrx_fast,excepted_endpoints,0
tlsrx_fast,exceptions,4
tlsrx_fast,hold_slack_ns,0.008578
tlsrx_fast,period_ns,0.893
tlsrx_fast,power_mw,36.477
tlsrx_fast,setup_slack_ns,0.01529
tlsrx_fast,synth_cells,51356
tlsrx_fast,timed_endpoints,42432
tlsrx_fast,wire_length_um,606819
tlsrx_s8,bench_beats_per_cycle,1
tlsrx_s8,bench_latency_cycles,6
tlsrx_s8,cell_area_um2,11040.9
tlsrx_s8,core_area_um2,52222.5
tlsrx_s8,die_area_um2,56220
tlsrx_s8,excepted_endpoints,0
tlsrx_s8,exceptions,4
tlsrx_s8,hold_slack_ns,0.010222
tlsrx_s8,period_ns,0.943
tlsrx_s8,power_mw,45.7007
tlsrx_s8,setup_slack_ns,0.024417
tlsrx_s8,synth_cells,64076
tlsrx_s8,timed_endpoints,49914
tlsrx_s8,wire_length_um,782017
