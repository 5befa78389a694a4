name,figure,value
demb,bench_samples_per_kcycle,750
demb,cell_area_um2,12727.7
demb,core_area_um2,35840.1
demb,die_area_um2,37527.9
demb,excepted_endpoints,336
demb,exceptions,14
demb,hold_slack_ns,0.00673
demb,max_delays_ns,0.888
demb,period_ns,0.888
demb,power_mw,104.51
demb,setup_slack_ns,0.032116
demb,synth_cells,64204
demb,timed_endpoints,86042
demb,wire_length_um,398748
demb_eco1,bench_samples_per_kcycle,750
demb_eco1,cell_area_um2,12727.7
demb_eco1,core_area_um2,35840.1
demb_eco1,die_area_um2,37527.9
demb_eco1,excepted_endpoints,336
demb_eco1,exceptions,14
demb_eco1,hold_slack_ns,0.007105
demb_eco1,max_delays_ns,0.888
demb_eco1,period_ns,0.888
demb_eco1,power_mw,104.511
demb_eco1,setup_slack_ns,0.032116
demb_eco1,synth_cells,63113
demb_eco1,timed_endpoints,86042
demb_eco1,wire_length_um,398928
