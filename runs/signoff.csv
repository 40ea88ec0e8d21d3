name,figure,value
dte_lane,bench_cycles_per_sample,4
dte_lane,bench_latency_cycles,18
dte_lane,bench_latency_releases,1
dte_lane,cell_area_um2,446527
dte_lane,core_area_um2,1.95177e+06
dte_lane,die_area_um2,2.01659e+06
dte_lane,excepted_endpoints,2294
dte_lane,exceptions,24
dte_lane,hold_slack_ns,0.065584
dte_lane,max_delays_ns,10.8
dte_lane,period_ns,8.138
dte_lane,power_mw,31.2092
dte_lane,setup_slack_ns,0.15635
dte_lane,synth_cells,21981
dte_lane,timed_endpoints,15234
dte_lane,wire_length_um,1.81135e+06
dte_lane_4k,bench_cycles_per_sample,4
dte_lane_4k,bench_latency_cycles,18
dte_lane_4k,bench_latency_releases,1
dte_lane_4k,cell_area_um2,478289
dte_lane_4k,core_area_um2,3.224e+06
dte_lane_4k,die_area_um2,3.30772e+06
dte_lane_4k,excepted_endpoints,2328
dte_lane_4k,exceptions,24
dte_lane_4k,hold_slack_ns,0.065916
dte_lane_4k,max_delays_ns,10.8
dte_lane_4k,period_ns,8.138
dte_lane_4k,power_mw,33.9611
dte_lane_4k,setup_slack_ns,0.075502
dte_lane_4k,synth_cells,22526
dte_lane_4k,timed_endpoints,16400
dte_lane_4k,wire_length_um,1.93258e+06
dte_top,bench_cycles_per_sample,4
dte_top,bench_latency_cycles,18
dte_top,bench_latency_releases,1
dte_top,cell_area_um2,217830
dte_top,core_area_um2,1.07377e+07
dte_top,die_area_um2,1.08436e+07
dte_top,excepted_endpoints,3422
dte_top,exceptions,22
dte_top,hold_slack_ns,0.10412
dte_top,max_delays_ns,7.2
dte_top,period_ns,8.138
dte_top,power_mw,136.545
dte_top,setup_slack_ns,0.209234
dte_top,synth_cells,9662
dte_top,timed_endpoints,11042
dte_top,wire_length_um,1.32292e+06
dte_top_4k,bench_cycles_per_sample,4
dte_top_4k,bench_latency_cycles,18
dte_top_4k,bench_latency_releases,1
dte_top_4k,cell_area_um2,219579
dte_top_4k,core_area_um2,1.67231e+07
dte_top_4k,die_area_um2,1.68553e+07
dte_top_4k,excepted_endpoints,3432
dte_top_4k,exceptions,22
dte_top_4k,hold_slack_ns,0.097066
dte_top_4k,max_delays_ns,7.2
dte_top_4k,period_ns,8.138
dte_top_4k,power_mw,147.763
dte_top_4k,setup_slack_ns,0.309527
dte_top_4k,synth_cells,9692
dte_top_4k,timed_endpoints,11080
dte_top_4k,wire_length_um,1.51379e+06
dte_top_eco1,bench_cycles_per_sample,4
dte_top_eco1,bench_latency_cycles,18
dte_top_eco1,bench_latency_releases,1
dte_top_eco1,cell_area_um2,208467
dte_top_eco1,core_area_um2,1.07377e+07
dte_top_eco1,die_area_um2,1.08436e+07
dte_top_eco1,excepted_endpoints,3350
dte_top_eco1,exceptions,22
dte_top_eco1,hold_slack_ns,0.094727
dte_top_eco1,max_delays_ns,7.2
dte_top_eco1,period_ns,8.138
dte_top_eco1,power_mw,177.589
dte_top_eco1,setup_slack_ns,0.203452
dte_top_eco1,synth_cells,9445
dte_top_eco1,timed_endpoints,10890
dte_top_eco1,wire_length_um,1.17011e+06
dte_top_eco2,bench_cycles_per_sample,4
dte_top_eco2,bench_latency_cycles,18
dte_top_eco2,bench_latency_releases,1
dte_top_eco2,cell_area_um2,213016
dte_top_eco2,core_area_um2,1.07377e+07
dte_top_eco2,die_area_um2,1.08436e+07
dte_top_eco2,excepted_endpoints,3414
dte_top_eco2,exceptions,22
dte_top_eco2,hold_slack_ns,0.085671
dte_top_eco2,max_delays_ns,7.2
dte_top_eco2,period_ns,8.138
dte_top_eco2,power_mw,180.49
dte_top_eco2,setup_slack_ns,0.32998
dte_top_eco2,synth_cells,9486
dte_top_eco2,timed_endpoints,11026
dte_top_eco2,wire_length_um,1.24901e+06
