name,figure,value
siegenite_tc,bench_cycles,945
siegenite_tc,bench_fp32_macs_per_cycle,64
siegenite_tc,bench_l2_latency_cycles,2
siegenite_tc,bench_result_latency_cycles,11
siegenite_tc,cell_area_um2,6302.93
siegenite_tc,core_area_um2,102121
siegenite_tc,die_area_um2,104913
siegenite_tc,excepted_endpoints,128
siegenite_tc,exceptions,8
siegenite_tc,hold_slack_ns,0.006375
siegenite_tc,max_delays_ns,1.111
siegenite_tc,period_ns,1.111
siegenite_tc,power_mw,134.808
siegenite_tc,setup_slack_ns,0.124864
siegenite_tc,synth_cells,14571
siegenite_tc,timed_endpoints,37232
siegenite_tc,wire_length_um,840880
tc_tile,bench_cycles,945
tc_tile,bench_fp32_macs_per_cycle,64
tc_tile,bench_l2_latency_cycles,2
tc_tile,bench_result_latency_cycles,11
tc_tile,cell_area_um2,1868.25
tc_tile,core_area_um2,3957.67
tc_tile,die_area_um2,4519.87
tc_tile,excepted_endpoints,0
tc_tile,exceptions,2
tc_tile,hold_slack_ns,0.008066
tc_tile,period_ns,1.111
tc_tile,power_mw,6.80558
tc_tile,setup_slack_ns,0.090178
tc_tile,synth_cells,11568
tc_tile,timed_endpoints,8120
tc_tile,wire_length_um,52132
