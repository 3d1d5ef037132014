name,figure,value
dlfb_carrier,bench_cycles,25211
dlfb_carrier,bench_lane_symbols_per_kcycle,1000
dlfb_carrier,cell_area_um2,5461.14
dlfb_carrier,core_area_um2,20231
dlfb_carrier,die_area_um2,20854.5
dlfb_carrier,excepted_endpoints,8
dlfb_carrier,exceptions,5
dlfb_carrier,hold_slack_ns,-0.003414
dlfb_carrier,period_ns,1
dlfb_carrier,power_mw,57.7851
dlfb_carrier,setup_slack_ns,-0.02933
dlfb_carrier,synth_cells,30729
dlfb_carrier,timed_endpoints,44620
dlfb_carrier,wire_length_um,292643
