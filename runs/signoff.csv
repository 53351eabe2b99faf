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
