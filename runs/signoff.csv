name,figure,value
fru_slice,cell_area_um2,10997
fru_slice,core_area_um2,33941.9
fru_slice,die_area_um2,34779.2
fru_slice,excepted_endpoints,0
fru_slice,exceptions,5
fru_slice,hold_slack_ns,0.000879
fru_slice,period_ns,0.7407
fru_slice,setup_slack_ns,0.020151
fru_slice,timed_endpoints,64720
