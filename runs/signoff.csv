name,figure,value
tlsrx,bench_beats_per_cycle,1
tlsrx,bench_latency_cycles,6
tlsrx,cell_area_um2,9435.3
tlsrx,core_area_um2,43108.3
tlsrx,die_area_um2,46774.7
tlsrx,excepted_endpoints,0
tlsrx,exceptions,4
tlsrx,hold_slack_ns,0.007641
tlsrx,period_ns,0.943
tlsrx,power_mw,35.8148
tlsrx,setup_slack_ns,0.063645
tlsrx,synth_cells,54422
tlsrx,timed_endpoints,44546
tlsrx,wire_length_um,621409
tlsrx_fast,bench_beats_per_cycle,1
tlsrx_fast,bench_latency_cycles,6
tlsrx_fast,cell_area_um2,9435.3
tlsrx_fast,core_area_um2,43108.3
tlsrx_fast,die_area_um2,46774.7
tlsrx_fast,excepted_endpoints,0
tlsrx_fast,exceptions,4
tlsrx_fast,hold_slack_ns,0.007641
tlsrx_fast,period_ns,0.893
tlsrx_fast,power_mw,36.8272
tlsrx_fast,setup_slack_ns,0.013645
tlsrx_fast,synth_cells,54422
tlsrx_fast,timed_endpoints,44546
tlsrx_fast,wire_length_um,621409
tlsrx_s8,bench_beats_per_cycle,1
tlsrx_s8,bench_latency_cycles,6
tlsrx_s8,cell_area_um2,11383.7
tlsrx_s8,core_area_um2,53330.7
tlsrx_s8,die_area_um2,57359.4
tlsrx_s8,excepted_endpoints,0
tlsrx_s8,exceptions,4
tlsrx_s8,hold_slack_ns,0.006089
tlsrx_s8,period_ns,0.943
tlsrx_s8,power_mw,45.5939
tlsrx_s8,setup_slack_ns,0.038426
tlsrx_s8,synth_cells,67294
tlsrx_s8,timed_endpoints,53552
tlsrx_s8,wire_length_um,800310
