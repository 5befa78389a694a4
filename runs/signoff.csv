name,figure,value
demb,bench_samples_per_kcycle,750
demb,cell_area_um2,12558.8
demb,core_area_um2,35840.1
demb,die_area_um2,37527.9
demb,excepted_endpoints,336
demb,exceptions,14
demb,hold_slack_ns,0.009615
demb,max_delays_ns,0.888
demb,period_ns,0.888
demb,power_mw,104.164
demb,setup_slack_ns,0.039947
demb,synth_cells,63113
demb,timed_endpoints,86042
demb,wire_length_um,393807
demb_fast,bench_samples_per_kcycle,750
demb_fast,cell_area_um2,12887.4
demb_fast,core_area_um2,35840.1
demb_fast,die_area_um2,37527.9
demb_fast,excepted_endpoints,336
demb_fast,exceptions,14
demb_fast,hold_slack_ns,0.009052
demb_fast,max_delays_ns,0.8
demb_fast,period_ns,0.8
demb_fast,power_mw,114.165
demb_fast,setup_slack_ns,0.028288
demb_fast,synth_cells,68288
demb_fast,timed_endpoints,86042
demb_fast,wire_length_um,420405
