name,figure,value
link_framer,bench_l1a_latency_bx,2.95
link_framer,bench_l1a_latency_spread_cycles,0
link_framer,bench_link_mbps,1282.1
link_framer,bench_workload_end_ns,277951
link_framer,bench_workload_start_ns,218375
link_framer,cell_area_um2,39318
link_framer,core_area_um2,49159.4
link_framer,die_area_um2,53696.6
link_framer,excepted_endpoints,0
link_framer,exceptions,3
link_framer,hold_slack_ns,0.12789
link_framer,period_ns,8.316
link_framer,power_mw,1.0128
link_framer,setup_slack_ns,0.414479
link_framer,synth_cells,1430
link_framer,timed_endpoints,1989
link_framer,wire_length_um,97924.5
