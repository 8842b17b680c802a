name,figure,value
dqm_slice,bench_enqueue_latency_cycles,5
dqm_slice,cell_area_um2,3596.57
dqm_slice,core_area_um2,12809.4
dqm_slice,die_area_um2,13310.4
dqm_slice,excepted_endpoints,0
dqm_slice,exceptions,4
dqm_slice,hold_slack_ns,-0.024548
dqm_slice,period_ns,1.1299
dqm_slice,power_mw,65.5477
dqm_slice,setup_slack_ns,-0.07309
dqm_slice,synth_cells,21785
dqm_slice,timed_endpoints,17090
dqm_slice,wire_length_um,242212
