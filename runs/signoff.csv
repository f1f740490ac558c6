name,figure,value
tlsrx,bench_beats_per_cycle,1
tlsrx,bench_latency_cycles,6
tlsrx,cell_area_um2,9319.38
tlsrx,core_area_um2,43108.3
tlsrx,die_area_um2,46774.7
tlsrx,excepted_endpoints,0
tlsrx,exceptions,4
tlsrx,hold_slack_ns,0.009986
tlsrx,period_ns,0.943
tlsrx,power_mw,35.7232
tlsrx,setup_slack_ns,0.065011
tlsrx,synth_cells,54020
tlsrx,timed_endpoints,44298
tlsrx,wire_length_um,606605
tlsrx_fast,bench_beats_per_cycle,1
tlsrx_fast,bench_latency_cycles,6
tlsrx_fast,cell_area_um2,9319.38
tlsrx_fast,core_area_um2,43108.3
tlsrx_fast,die_area_um2,46774.7
tlsrx_fast,excepted_endpoints,0
tlsrx_fast,exceptions,4
tlsrx_fast,hold_slack_ns,0.009986
tlsrx_fast,period_ns,0.893
tlsrx_fast,power_mw,36.7317
tlsrx_fast,setup_slack_ns,0.015011
tlsrx_fast,synth_cells,54020
tlsrx_fast,timed_endpoints,44298
tlsrx_fast,wire_length_um,606605
tlsrx_s8,bench_beats_per_cycle,1
tlsrx_s8,bench_latency_cycles,6
tlsrx_s8,cell_area_um2,11324.4
tlsrx_s8,core_area_um2,53330.7
tlsrx_s8,die_area_um2,57359.4
tlsrx_s8,excepted_endpoints,0
tlsrx_s8,exceptions,4
tlsrx_s8,hold_slack_ns,0.009248
tlsrx_s8,period_ns,0.943
tlsrx_s8,power_mw,45.6316
tlsrx_s8,setup_slack_ns,0.018397
tlsrx_s8,synth_cells,66724
tlsrx_s8,timed_endpoints,53096
tlsrx_s8,wire_length_um,787710
