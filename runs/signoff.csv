name,figure,value
tlsrx,bench_beats_per_cycle,1
tlsrx,bench_latency_cycles,6
tlsrx,cell_area_um2,9729.73
tlsrx,core_area_um2,43972.3
tlsrx,die_area_um2,47665.2
tlsrx,excepted_endpoints,0
tlsrx,exceptions,4
tlsrx,hold_slack_ns,0.007492
tlsrx,period_ns,0.943
tlsrx,power_mw,63.2025
tlsrx,setup_slack_ns,0.015113
tlsrx,synth_cells,58536
tlsrx,timed_endpoints,42386
tlsrx,wire_length_um,611328
