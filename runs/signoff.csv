name,figure,value
dragontail_cdr,bench_capture_edges_per_cycle,6
dragontail_cdr,bench_crossings_per_word,6
dragontail_cdr,bench_loop_edges_per_cycle,1
dragontail_cdr,capture_rate_ratio,1
dragontail_cdr,cell_area_um2,7442.05
dragontail_cdr,core_area_um2,32385.6
dragontail_cdr,die_area_um2,34004.4
dragontail_cdr,die_aspect,1.59963
dragontail_cdr,excepted_endpoints,376
dragontail_cdr,exceptions,15
dragontail_cdr,hold_slack_ns,0.004745
dragontail_cdr,max_delays_ns,15.8889
dragontail_cdr,period_ns,0.8889
dragontail_cdr,power_mw,92.4841
dragontail_cdr,setup_slack_ns,0.008491
dragontail_cdr,synth_cells,50049
dragontail_cdr,timed_endpoints,35996
dragontail_cdr,wire_length_um,342245
