name,figure,value
tru,bench_latency_cycles,12
tru,bench_link_throughput_pct,97.56
tru,bench_rate_switches,20
tru,cell_area_um2,15422.9
tru,core_area_um2,32998
tru,die_area_um2,33804
tru,excepted_endpoints,91928
tru,exceptions,23
tru,hold_slack_ns,0.005298
tru,max_delays_ns,16.2
tru,period_ns,1
tru,power_mw,117.432
tru,setup_slack_ns,0.010535
tru,synth_cells,101281
tru,timed_endpoints,131771
tru,wire_length_um,903425
