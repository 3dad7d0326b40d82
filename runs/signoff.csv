name,figure,value
tru,bench_latency_cycles,12
tru,bench_link_throughput_pct,96.2
tru,bench_rate_switches,20
tru,cell_area_um2,14592.9
tru,core_area_um2,32998
tru,die_area_um2,33804
tru,excepted_endpoints,85148
tru,exceptions,23
tru,hold_slack_ns,0.003948
tru,max_delays_ns,16.2
tru,period_ns,1
tru,power_mw,111.883
tru,setup_slack_ns,0.014198
tru,synth_cells,94996
tru,timed_endpoints,123299
tru,wire_length_um,897163
