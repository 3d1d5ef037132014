name,figure,value
dlfb_carrier,bench_cycles,25014
dlfb_carrier,bench_lane_symbols_per_kcycle,1000
dlfb_carrier,cell_area_um2,5433.79
dlfb_carrier,core_area_um2,20161.7
dlfb_carrier,die_area_um2,20784.3
dlfb_carrier,excepted_endpoints,0
dlfb_carrier,exceptions,4
dlfb_carrier,hold_slack_ns,-0.003075
dlfb_carrier,period_ns,1
dlfb_carrier,power_mw,57.6024
dlfb_carrier,setup_slack_ns,-0.133792
dlfb_carrier,synth_cells,30163
dlfb_carrier,timed_endpoints,44526
dlfb_carrier,wire_length_um,291506
