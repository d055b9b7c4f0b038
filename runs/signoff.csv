name,figure,value
natrolite_hpe,bench_cycles_per_lookup,4
natrolite_hpe,bench_rt1023_cycles_per_lookup,4.02
natrolite_hpe,cell_area_um2,10981.3
natrolite_hpe,core_area_um2,76030.6
natrolite_hpe,die_area_um2,77236.7
natrolite_hpe,excepted_endpoints,11730
natrolite_hpe,exceptions,10
natrolite_hpe,hold_slack_ns,0.002076
natrolite_hpe,max_delays_ns,10.9259
natrolite_hpe,period_ns,0.9259
natrolite_hpe,power_mw,119.527
natrolite_hpe,setup_slack_ns,0.002313
natrolite_hpe,synth_cells,73411
natrolite_hpe,timed_endpoints,60384
natrolite_hpe,wire_length_um,967171
