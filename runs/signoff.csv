name,figure,value
breccia_ibr,bench_hit_latency_cycles,4
breccia_ibr,bench_single_line_gbytes_per_s,28.8
breccia_ibr,bench_throughput_gbytes_per_s,57.61
breccia_ibr,cell_area_um2,8141.94
breccia_ibr,core_area_um2,81791.6
breccia_ibr,die_area_um2,84435.8
breccia_ibr,excepted_endpoints,680
breccia_ibr,exceptions,9
breccia_ibr,hold_slack_ns,0.002832
breccia_ibr,max_delays_ns,1.111
breccia_ibr,period_ns,1.1111
breccia_ibr,power_mw,193.92
breccia_ibr,setup_slack_ns,0.047363
breccia_ibr,synth_cells,41870
breccia_ibr,timed_endpoints,54866
breccia_ibr,wire_length_um,1.20871e+06
