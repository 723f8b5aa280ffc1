name,figure,value
rasbora_loc,bench_cycles_per_sample,16
rasbora_loc,bench_latency_cycles,11
rasbora_loc,bench_update_cycles,24
rasbora_loc,cell_area_um2,2.31718e+06
rasbora_loc,core_area_um2,4.42917e+06
rasbora_loc,die_area_um2,4.61885e+06
rasbora_loc,excepted_endpoints,63404
rasbora_loc,exceptions,23
rasbora_loc,hold_slack_ns,0.107468
rasbora_loc,max_delays_ns,66.25
rasbora_loc,period_ns,6.25
rasbora_loc,power_mw,197.782
rasbora_loc,setup_slack_ns,0.241116
rasbora_loc,synth_cells,143234
rasbora_loc,timed_endpoints,80334
rasbora_loc,wire_length_um,8.98025e+06
rasbora_loc_eco,bench_cycles_per_sample,16
rasbora_loc_eco,bench_latency_cycles,11
rasbora_loc_eco,bench_update_cycles,24
rasbora_loc_eco,cell_area_um2,2.49058e+06
rasbora_loc_eco,core_area_um2,4.42917e+06
rasbora_loc_eco,die_area_um2,4.61885e+06
rasbora_loc_eco,eco_cells_changed,69605
rasbora_loc_eco,excepted_endpoints,63404
rasbora_loc_eco,exceptions,23
rasbora_loc_eco,hold_slack_ns,0.097614
rasbora_loc_eco,max_delays_ns,66.25
rasbora_loc_eco,period_ns,6.25
rasbora_loc_eco,power_mw,205.325
rasbora_loc_eco,setup_slack_ns,0.044789
rasbora_loc_eco,synth_cells,143234
rasbora_loc_eco,timed_endpoints,80334
rasbora_loc_eco,wire_length_um,9.51962e+06
