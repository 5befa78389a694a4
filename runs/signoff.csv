name,figure,value
demb,bench_samples_per_kcycle,750
demb,bench_sustained_end_ns,29256.9
demb,bench_sustained_start_ns,7433.5
demb,cell_area_um2,12582.7
demb,core_area_um2,35840.1
demb,die_area_um2,37527.9
demb,excepted_endpoints,336
demb,exceptions,14
demb,hold_slack_ns,0.009967
demb,max_delays_ns,0.888
demb,period_ns,0.888
demb,power_mw,107.296
demb,setup_slack_ns,0.028619
demb,synth_cells,64867
demb,timed_endpoints,86164
demb,wire_length_um,408183
demb_fast,bench_samples_per_kcycle,750
demb_fast,bench_sustained_end_ns,26357.9
demb_fast,bench_sustained_start_ns,6696.9
demb_fast,cell_area_um2,12975.9
demb_fast,core_area_um2,35840.1
demb_fast,die_area_um2,37527.9
demb_fast,excepted_endpoints,336
demb_fast,exceptions,14
demb_fast,hold_slack_ns,0.009691
demb_fast,max_delays_ns,0.8
demb_fast,period_ns,0.8
demb_fast,power_mw,118.073
demb_fast,setup_slack_ns,0.02396
demb_fast,synth_cells,68257
demb_fast,timed_endpoints,86164
demb_fast,wire_length_um,421067
