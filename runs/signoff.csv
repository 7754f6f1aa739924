name,figure,value
lcp,bench_cycles,8880
lcp,bench_cycles_per_read,2
lcp,bench_cycles_per_read_held,2
lcp,bench_cycles_per_read_reordered,2
lcp,bench_held_end_ns,8422.82
lcp,bench_held_start_ns,6475.13
lcp,bench_read_latency,13
lcp,bench_reorder_end_ns,6474.08
lcp,bench_reorder_start_ns,4527.34
lcp,cell_area_um2,10014.8
lcp,core_area_um2,36544
lcp,die_area_um2,38698.4
lcp,excepted_endpoints,217
lcp,exceptions,15
lcp,hold_slack_ns,0.009542
lcp,max_delays_ns,19.606
lcp,period_ns,0.952
lcp,power_mw,199.271
lcp,setup_slack_ns,0.030951
lcp,synth_cells,53226
lcp,timed_endpoints,112357
lcp,wire_length_um,688504
lcp_eco1,bench_cycles,6782
lcp_eco1,bench_cycles_per_read,2
lcp_eco1,bench_cycles_per_read_reordered,2
lcp_eco1,bench_read_latency,13
lcp_eco1,bench_reorder_end_ns,6750.5
lcp_eco1,bench_reorder_start_ns,4712.6
lcp_eco1,cell_area_um2,10007.1
lcp_eco1,core_area_um2,36544
lcp_eco1,die_area_um2,38698.4
lcp_eco1,excepted_endpoints,163
lcp_eco1,exceptions,15
lcp_eco1,hold_slack_ns,0.014008
lcp_eco1,max_delays_ns,16.75
lcp_eco1,period_ns,1
lcp_eco1,power_mw,125.677
lcp_eco1,setup_slack_ns,0.033842
lcp_eco1,synth_cells,53896
lcp_eco1,timed_endpoints,84136
lcp_eco1,wire_length_um,682913
lcp_eco2,bench_cycles,6782
lcp_eco2,bench_cycles_per_read,2
lcp_eco2,bench_cycles_per_read_reordered,2
lcp_eco2,bench_read_latency,13
lcp_eco2,bench_reorder_end_ns,6750.5
lcp_eco2,bench_reorder_start_ns,4712.6
lcp_eco2,cell_area_um2,10007.1
lcp_eco2,core_area_um2,36544
lcp_eco2,die_area_um2,38698.4
lcp_eco2,excepted_endpoints,163
lcp_eco2,exceptions,15
lcp_eco2,hold_slack_ns,0.014008
lcp_eco2,max_delays_ns,16.75
lcp_eco2,period_ns,1
lcp_eco2,power_mw,161.881
lcp_eco2,setup_slack_ns,0.033842
lcp_eco2,synth_cells,53896
lcp_eco2,timed_endpoints,84136
lcp_eco2,wire_length_um,682966
