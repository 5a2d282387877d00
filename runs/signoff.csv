name,figure,value
dsc_core,bench_macs_per_cycle,16
dsc_core,cell_area_um2,4580.06
dsc_core,core_area_um2,73646.5
dsc_core,die_area_um2,76916.6
dsc_core,excepted_endpoints,532
dsc_core,exceptions,14
dsc_core,hold_slack_ns,0.0023
dsc_core,max_delays_ns,11.111
dsc_core,period_ns,1.111
dsc_core,power_mw,159.742
dsc_core,setup_slack_ns,0.13656
dsc_core,synth_cells,18146
dsc_core,timed_endpoints,39048
dsc_core,wire_length_um,382616
dsc_core_eco,bench_macs_per_cycle,16
dsc_core_eco,cell_area_um2,4580.06
dsc_core_eco,core_area_um2,73646.5
dsc_core_eco,die_area_um2,76916.6
dsc_core_eco,excepted_endpoints,532
dsc_core_eco,exceptions,14
dsc_core_eco,hold_slack_ns,0.0023
dsc_core_eco,max_delays_ns,11.111
dsc_core_eco,period_ns,1.111
dsc_core_eco,power_mw,159.851
dsc_core_eco,setup_slack_ns,0.13656
dsc_core_eco,synth_cells,18146
dsc_core_eco,timed_endpoints,39048
dsc_core_eco,wire_length_um,382616
dsc_lane,bench_macs_per_cycle,16
dsc_lane,cell_area_um2,5066.4
dsc_lane,core_area_um2,14927.6
dsc_lane,die_area_um2,15303.2
dsc_lane,excepted_endpoints,0
dsc_lane,exceptions,2
dsc_lane,hold_slack_ns,0.010765
dsc_lane,period_ns,1.111
dsc_lane,power_mw,36.1909
dsc_lane,setup_slack_ns,0.054952
dsc_lane,synth_cells,25839
dsc_lane,timed_endpoints,28212
dsc_lane,wire_length_um,323420
dsc_lane_eco,bench_macs_per_cycle,16
dsc_lane_eco,cell_area_um2,5197.43
dsc_lane_eco,core_area_um2,14927.6
dsc_lane_eco,die_area_um2,15303.2
dsc_lane_eco,excepted_endpoints,0
dsc_lane_eco,exceptions,2
dsc_lane_eco,hold_slack_ns,0.010765
dsc_lane_eco,period_ns,1.111
dsc_lane_eco,power_mw,36.2183
dsc_lane_eco,setup_slack_ns,0.048102
dsc_lane_eco,synth_cells,27378
dsc_lane_eco,timed_endpoints,28212
dsc_lane_eco,wire_length_um,335040
