name,figure,value
glazingbar,bench_l1a_latency_bx,2.95
glazingbar,bench_l1a_latency_spread_cycles,0
glazingbar,bench_link_mbps,1282.1
glazingbar,bench_workload_end_ns,278350
glazingbar,bench_workload_start_ns,218774
glazingbar,cell_area_um2,222904
glazingbar,core_area_um2,3.4027e+06
glazingbar,die_area_um2,7.20922e+06
glazingbar,excepted_endpoints,580
glazingbar,exceptions,33
glazingbar,hold_slack_ns,0.053934
glazingbar,max_delays_ns,8.316
glazingbar,multicycles,2
glazingbar,period_ns,8.316
glazingbar,power_mw,97.8865
glazingbar,setup_slack_ns,0.138771
glazingbar,synth_cells,6399
glazingbar,timed_endpoints,10027
glazingbar,wire_length_um,1.34672e+06
glazingbar_eco,bench_l1a_latency_bx,2.95
glazingbar_eco,bench_l1a_latency_spread_cycles,0
glazingbar_eco,bench_link_mbps,1282.1
glazingbar_eco,bench_workload_end_ns,278350
glazingbar_eco,bench_workload_start_ns,218774
glazingbar_eco,cell_area_um2,215959
glazingbar_eco,core_area_um2,3.4027e+06
glazingbar_eco,die_area_um2,7.20922e+06
glazingbar_eco,excepted_endpoints,418
glazingbar_eco,exceptions,28
glazingbar_eco,hold_slack_ns,0.051422
glazingbar_eco,max_delays_ns,8.316
glazingbar_eco,multicycles,2
glazingbar_eco,period_ns,8.316
glazingbar_eco,power_mw,97.4578
glazingbar_eco,setup_slack_ns,0.120201
glazingbar_eco,synth_cells,6346
glazingbar_eco,timed_endpoints,6824
glazingbar_eco,wire_length_um,1.32799e+06
link_framer,bench_l1a_latency_bx,2.95
link_framer,bench_l1a_latency_spread_cycles,0
link_framer,bench_link_mbps,1282.1
link_framer,bench_workload_end_ns,278350
link_framer,bench_workload_start_ns,218774
link_framer,cell_area_um2,39788
link_framer,core_area_um2,49159.4
link_framer,die_area_um2,53696.6
link_framer,excepted_endpoints,0
link_framer,exceptions,3
link_framer,hold_slack_ns,0.115473
link_framer,period_ns,8.316
link_framer,power_mw,1.0421
link_framer,setup_slack_ns,0.330702
link_framer,synth_cells,1430
link_framer,timed_endpoints,1995
link_framer,wire_length_um,100060
