name,figure,value
dqm,bench_idle_end_ns,9136.9
dqm,bench_idle_start_ns,7103.1
dqm,bench_load_end_ns,6713.3
dqm,bench_load_start_ns,1627.6
dqm,bench_onecell_mcells_per_s,295.01
dqm,bench_slice_mcells_per_s,295.01
dqm,cell_area_um2,3287.7
dqm,core_area_um2,116333
dqm,die_area_um2,118192
dqm,excepted_endpoints,1232
dqm,exceptions,17
dqm,hold_slack_ns,0.002162
dqm,max_delays_ns,1
dqm,period_ns,1.1299
dqm,power_mw,147.063
dqm,setup_slack_ns,0.0251
dqm,synth_cells,17020
dqm,timed_endpoints,16065
dqm,wire_length_um,311601
dqm_slice,bench_enqueue_input_latency_cycles,7
dqm_slice,bench_enqueue_latency_cycles,5
dqm_slice,cell_area_um2,4373.97
dqm_slice,core_area_um2,14206.8
dqm_slice,die_area_um2,14736
dqm_slice,excepted_endpoints,0
dqm_slice,exceptions,4
dqm_slice,hold_slack_ns,0.008507
dqm_slice,period_ns,1.1299
dqm_slice,power_mw,27.3456
dqm_slice,setup_slack_ns,0.011352
dqm_slice,synth_cells,26475
dqm_slice,timed_endpoints,20718
dqm_slice,wire_length_um,270562
