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
