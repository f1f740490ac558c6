name,figure,value
tlsrx,bench_beats_per_cycle,1
tlsrx,bench_latency_cycles,6
tlsrx,cell_area_um2,8974.14
tlsrx,core_area_um2,42130
tlsrx,die_area_um2,45746.3
tlsrx,excepted_endpoints,0
tlsrx,exceptions,4
tlsrx,hold_slack_ns,0.011139
tlsrx,period_ns,0.943
tlsrx,power_mw,34.7984
tlsrx,setup_slack_ns,0.003209
tlsrx,synth_cells,51053
tlsrx,timed_endpoints,42536
tlsrx,wire_length_um,587462
tlsrx_base,bench_beats_per_cycle,1
tlsrx_base,bench_latency_cycles,6
tlsrx_base,cell_area_um2,8974.14
tlsrx_base,core_area_um2,42130
tlsrx_base,die_area_um2,45746.3
tlsrx_base,excepted_endpoints,0
tlsrx_base,exceptions,4
tlsrx_base,hold_slack_ns,0.011145
tlsrx_base,period_ns,0.943
tlsrx_base,power_mw,34.7975
tlsrx_base,setup_slack_ns,0.003831
tlsrx_base,synth_cells,50333
tlsrx_base,timed_endpoints,42534
tlsrx_base,wire_length_um,586877
