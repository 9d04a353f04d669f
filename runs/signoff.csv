name,figure,value
mmt,bench_event_interval_cycles,48
mmt,bench_fits_per_event,272
mmt,bench_max_latency_cycles,70
mmt,cell_area_um2,2.38105e+06
mmt,core_area_um2,5.22018e+06
mmt,die_area_um2,5.32259e+06
mmt,excepted_endpoints,16
mmt,exceptions,12
mmt,hold_slack_ns,0.014772
mmt,max_delays_ns,7.5
mmt,period_ns,7.518
mmt,power_mw,131.417
mmt,setup_slack_ns,0.056964
mmt,synth_cells,193903
mmt,timed_endpoints,97438
mmt,wire_length_um,8.85742e+06
mmt_b,bench_event_interval_cycles,48
mmt_b,bench_fits_per_event,272
mmt_b,bench_max_latency_cycles,70
mmt_b,cell_area_um2,2.3822e+06
mmt_b,core_area_um2,5.22018e+06
mmt_b,die_area_um2,5.32259e+06
mmt_b,eco_cells,149
mmt_b,excepted_endpoints,16
mmt_b,exceptions,12
mmt_b,hold_slack_ns,0.020511
mmt_b,max_delays_ns,7.5
mmt_b,period_ns,7.518
mmt_b,power_mw,131.426
mmt_b,setup_slack_ns,0.047531
mmt_b,synth_cells,193903
mmt_b,timed_endpoints,97438
mmt_b,wire_length_um,8.8775e+06
