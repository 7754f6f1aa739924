name,figure,value
lcp,bench_cycles,4744
lcp,bench_cycles_per_read,2
lcp,bench_read_latency,13
lcp,cell_area_um2,10005.8
lcp,core_area_um2,36544
lcp,die_area_um2,38698.4
lcp,excepted_endpoints,163
lcp,exceptions,15
lcp,hold_slack_ns,0.014001
lcp,max_delays_ns,16.75
lcp,period_ns,1
lcp,power_mw,125.446
lcp,setup_slack_ns,0.042012
lcp,synth_cells,53849
lcp,timed_endpoints,84136
lcp,wire_length_um,680967
