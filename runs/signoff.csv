name,figure,value
dsc_core,bench_macs_per_cycle,16
dsc_core,cell_area_um2,6170.15
dsc_core,core_area_um2,73646.5
dsc_core,die_area_um2,76916.6
dsc_core,excepted_endpoints,520
dsc_core,exceptions,14
dsc_core,hold_slack_ns,0.002238
dsc_core,max_delays_ns,11.111
dsc_core,period_ns,1.111
dsc_core,power_mw,163.2
dsc_core,setup_slack_ns,0.152269
dsc_core,synth_cells,18129
dsc_core,timed_endpoints,39048
dsc_core,wire_length_um,461266
dsc_lane,bench_macs_per_cycle,16
dsc_lane,cell_area_um2,5066.4
dsc_lane,core_area_um2,14927.6
dsc_lane,die_area_um2,15303.2
dsc_lane,excepted_endpoints,0
dsc_lane,exceptions,2
dsc_lane,hold_slack_ns,0.010765
dsc_lane,period_ns,1.111
dsc_lane,power_mw,36.2198
dsc_lane,setup_slack_ns,0.054952
dsc_lane,synth_cells,25839
dsc_lane,timed_endpoints,28212
dsc_lane,wire_length_um,323420
