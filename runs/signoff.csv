name,figure,value
breccia_ibr,bench_hit_latency_cycles,4
breccia_ibr,bench_single_line_gbytes_per_s,28.8
breccia_ibr,bench_throughput_gbytes_per_s,57.61
breccia_ibr,cell_area_um2,8027.06
breccia_ibr,core_area_um2,81791.6
breccia_ibr,die_area_um2,84435.8
breccia_ibr,excepted_endpoints,680
breccia_ibr,exceptions,9
breccia_ibr,hold_slack_ns,0.002307
breccia_ibr,max_delays_ns,1.111
breccia_ibr,period_ns,1.1111
breccia_ibr,power_mw,194.201
breccia_ibr,setup_slack_ns,0.056999
breccia_ibr,synth_cells,40784
breccia_ibr,timed_endpoints,54076
breccia_ibr,wire_length_um,1.21586e+06
breccia_ibr_eco1,bench_hit_latency_cycles,4
breccia_ibr_eco1,bench_single_line_gbytes_per_s,28.8
breccia_ibr_eco1,bench_throughput_gbytes_per_s,57.61
breccia_ibr_eco1,cell_area_um2,8041.54
breccia_ibr_eco1,core_area_um2,81791.6
breccia_ibr_eco1,die_area_um2,84435.8
breccia_ibr_eco1,excepted_endpoints,680
breccia_ibr_eco1,exceptions,9
breccia_ibr_eco1,hold_slack_ns,0.0024
breccia_ibr_eco1,max_delays_ns,1.111
breccia_ibr_eco1,period_ns,1.1111
breccia_ibr_eco1,power_mw,194.235
breccia_ibr_eco1,setup_slack_ns,0.056003
breccia_ibr_eco1,synth_cells,39331
breccia_ibr_eco1,timed_endpoints,54172
breccia_ibr_eco1,wire_length_um,1.22943e+06
