name,figure,value
dsc_lane,bench_macs_per_cycle,16
dsc_lane,cell_area_um2,5047.09
dsc_lane,core_area_um2,15532.2
dsc_lane,die_area_um2,15915.3
dsc_lane,excepted_endpoints,0
dsc_lane,exceptions,2
dsc_lane,hold_slack_ns,0.010039
dsc_lane,period_ns,1.111
dsc_lane,power_mw,36.2545
dsc_lane,setup_slack_ns,0.052674
dsc_lane,synth_cells,25839
dsc_lane,timed_endpoints,28212
dsc_lane,wire_length_um,313948
