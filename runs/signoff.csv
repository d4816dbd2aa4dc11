name,figure,value
fru_slice,bench_pixels_per_kcycle,7301
fru_slice,cell_area_um2,10980.4
fru_slice,core_area_um2,33941.9
fru_slice,die_area_um2,34779.2
fru_slice,excepted_endpoints,0
fru_slice,exceptions,5
fru_slice,hold_slack_ns,0.002898
fru_slice,period_ns,0.7407
fru_slice,power_mw,96.6899
fru_slice,setup_slack_ns,0.019192
fru_slice,synth_cells,53148
fru_slice,timed_endpoints,64720
fru_slice,wire_length_um,523256
fru_top,bench_pixels_per_kcycle,7301
fru_top,cell_area_um2,6365.31
fru_top,core_area_um2,261857
fru_top,die_area_um2,265044
fru_top,excepted_endpoints,14587
fru_top,exceptions,19
fru_top,hold_slack_ns,0.011636
fru_top,max_delays_ns,15.7407
fru_top,period_ns,0.7407
fru_top,power_mw,488.36
fru_top,setup_slack_ns,0.009398
fru_top,synth_cells,23228
fru_top,timed_endpoints,31711
fru_top,wire_length_um,984345
