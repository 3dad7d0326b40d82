name,figure,value
tru,bench_latency_cycles,12
tru,bench_link_throughput_pct,96.2
tru,bench_rate_switches,20
tru,cell_area_um2,14243.6
tru,core_area_um2,32998
tru,die_area_um2,33804
tru,excepted_endpoints,84848
tru,exceptions,22
tru,hold_slack_ns,-0.064749
tru,max_delays_ns,16.2
tru,period_ns,1
tru,power_mw,111.291
tru,setup_slack_ns,0.002137
tru,synth_cells,93677
tru,timed_endpoints,123307
tru,wire_length_um,883707
