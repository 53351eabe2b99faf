name,figure,value
cutter_cfr,bench_latency_excess_cycles,22
cutter_cfr,bench_samples_per_cycle,1
cutter_cfr,cell_area_um2,7990.98
cutter_cfr,core_area_um2,18681.6
cutter_cfr,die_area_um2,19289.3
cutter_cfr,excepted_endpoints,259
cutter_cfr,exceptions,12
cutter_cfr,hold_slack_ns,0.009991
cutter_cfr,latency_spread_cycles,0
cutter_cfr,max_delays_ns,0.8138
cutter_cfr,period_ns,0.8138
cutter_cfr,power_mw,46.9265
cutter_cfr,setup_slack_ns,0.010095
cutter_cfr,synth_cells,55526
cutter_cfr,timed_endpoints,35780
cutter_cfr,wire_length_um,227622
cutter_cfr_eco,bench_latency_excess_cycles,22
cutter_cfr_eco,bench_peaks_path0,283
cutter_cfr_eco,bench_peaks_path1,254
cutter_cfr_eco,bench_samples_per_cycle,1
cutter_cfr_eco,cell_area_um2,8050.67
cutter_cfr_eco,core_area_um2,18681.6
cutter_cfr_eco,die_area_um2,19289.3
cutter_cfr_eco,excepted_endpoints,261
cutter_cfr_eco,exceptions,12
cutter_cfr_eco,hold_slack_ns,0.010001
cutter_cfr_eco,latency_spread_cycles,0
cutter_cfr_eco,max_delays_ns,0.8138
cutter_cfr_eco,period_ns,0.8138
cutter_cfr_eco,power_mw,47.0693
cutter_cfr_eco,setup_slack_ns,0.010098
cutter_cfr_eco,synth_cells,56179
cutter_cfr_eco,timed_endpoints,35933
cutter_cfr_eco,wire_length_um,246205
