name,figure,value
lcp,bench_cycles,4744
lcp,bench_cycles_per_read,2
lcp,bench_read_latency,13
lcp,cell_area_um2,10019.1
lcp,core_area_um2,36544
lcp,die_area_um2,38698.4
lcp,excepted_endpoints,163
lcp,exceptions,15
lcp,hold_slack_ns,0.011303
lcp,max_delays_ns,16.75
lcp,period_ns,1
lcp,power_mw,199.669
lcp,setup_slack_ns,0.058078
lcp,synth_cells,53866
lcp,timed_endpoints,84136
lcp,wire_length_um,675410
