name,figure,value
tlsrx,bench_beats_per_cycle,1
tlsrx,bench_latency_cycles,6
tlsrx,cell_area_um2,9713.72
tlsrx,core_area_um2,45708
tlsrx,die_area_um2,49471.5
tlsrx,excepted_endpoints,0
tlsrx,exceptions,4
tlsrx,hold_slack_ns,0.008395
tlsrx,period_ns,0.943
tlsrx,power_mw,63.5145
tlsrx,setup_slack_ns,-0.003412
tlsrx,synth_cells,58536
tlsrx,timed_endpoints,42386
tlsrx,wire_length_um,613460
