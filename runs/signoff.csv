name,figure,value
dlfb_carrier,bench_cycles,45461
dlfb_carrier,bench_lane_symbols_per_kcycle,1000
dlfb_carrier,cell_area_um2,5247.44
dlfb_carrier,core_area_um2,19685.1
dlfb_carrier,die_area_um2,20300.3
dlfb_carrier,excepted_endpoints,8
dlfb_carrier,exceptions,5
dlfb_carrier,hold_slack_ns,0.006625
dlfb_carrier,period_ns,1
dlfb_carrier,power_mw,56.0308
dlfb_carrier,setup_slack_ns,0.004163
dlfb_carrier,synth_cells,28788
dlfb_carrier,timed_endpoints,43561
dlfb_carrier,wire_length_um,300584
dlfb_top,bench_cycles,45461
dlfb_top,bench_lane_symbols_per_kcycle,1000
dlfb_top,cell_area_um2,6146.34
dlfb_top,core_area_um2,201501
dlfb_top,die_area_um2,203485
dlfb_top,die_aspect_ratio,1.50029
dlfb_top,excepted_endpoints,25
dlfb_top,exceptions,12
dlfb_top,hold_slack_ns,2.1e-05
dlfb_top,max_delays_ns,2.25
dlfb_top,period_ns,1
dlfb_top,power_mw,459.597
dlfb_top,setup_slack_ns,0
dlfb_top,synth_cells,16561
dlfb_top,timed_endpoints,47318
dlfb_top,wire_length_um,1.42849e+06
