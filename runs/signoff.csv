name,figure,value
tc_tile,bench_cycles,961
tc_tile,bench_fp32_macs_per_cycle,64
tc_tile,bench_l2_latency_cycles,2
tc_tile,bench_result_latency_cycles,11
tc_tile,cell_area_um2,2185.31
tc_tile,core_area_um2,3957.67
tc_tile,die_area_um2,4519.87
tc_tile,excepted_endpoints,0
tc_tile,exceptions,2
tc_tile,hold_slack_ns,0.007595
tc_tile,period_ns,1.111
tc_tile,power_mw,8.32453
tc_tile,setup_slack_ns,0.09807
tc_tile,synth_cells,12943
tc_tile,timed_endpoints,10972
tc_tile,wire_length_um,58712.2
