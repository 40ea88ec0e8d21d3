name,figure,value
dte_lane,bench_cycles_per_sample,4
dte_lane,bench_latency_cycles,18
dte_lane,cell_area_um2,400529
dte_lane,core_area_um2,1.85787e+06
dte_lane,die_area_um2,1.91997e+06
dte_lane,excepted_endpoints,2216
dte_lane,exceptions,24
dte_lane,hold_slack_ns,0.028948
dte_lane,max_delays_ns,6
dte_lane,period_ns,8.138
dte_lane,power_mw,41.3879
dte_lane,setup_slack_ns,0.134198
dte_lane,synth_cells,20896
dte_lane,timed_endpoints,13540
dte_lane,wire_length_um,1.47383e+06
