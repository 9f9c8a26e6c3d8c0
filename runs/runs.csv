run,date,design,stage_reached,synth_cells,flops,synth_area_um2,die_side_um,utilization_after_swap_pct,placed_area_um2,wns_ps,tns_ps,hold_ps,placement_overflow,route_overflow,drc,record
tc_tile_place_1,2026-12-19,tc_tile,detailed placement,13027,2754,1869.8,67.50,51.9,2082.6,93.7,0.0,-7.7,0.0998,not routed,not routed,tc_tile_place_1.rst
siegenite_tc_place_1,2026-12-19,siegenite_tc,detailed placement,21182,6510,3171.6,295.92x356.13,19.4,6977.2,56.5,0.0,2.4,0.0966,not routed,not routed,siegenite_tc_place_1.rst
tc_tile_place_2,2026-12-20,tc_tile,detailed placement,12943,2721,1857.2,67.23,51.9,2067.4,89.7,0.0,-7.7,0.0986,not routed,not routed,tc_tile_place_2.rst
siegenite_tc_place_2,2026-12-20,siegenite_tc,detailed placement,14509,6511,2530.8,295.49x355.05,16.0,5785.7,85.0,0.0,-6.2,0.0931,not routed,not routed,siegenite_tc_place_2.rst
tc_tile_route_1,2026-12-20,tc_tile,GDS,12943,2721,1857.2,67.23,51.9,2185.3,90.6,0.0,7.8,0.0984,0,0,tc_tile_route_1.rst
tc_tile_signoff_1,2026-12-20,tc_tile,sign-off of tc_tile_route_1: PASS,12943,2721,1857.2,67.23,51.9,2185.3,98.1,0.0,7.6,0.0984,0,0,tc_tile_signoff_1.rst
siegenite_tc_route_1,2026-12-20,siegenite_tc,GDS,14523,6511,2531.5,295.49x355.05,16.0,6780.8,91.3,0.0,6.3,0.0924,21,0,siegenite_tc_route_1.rst
siegenite_tc_signoff_1,2026-12-20,siegenite_tc,sign-off of siegenite_tc_route_1: stopped in DRC with structure and crossings and routing failed,14523,6511,2531.5,295.49x355.05,16.0,6780.8,not recorded,not recorded,not recorded,0.0924,21,not reached,siegenite_tc_signoff_1.rst
siegenite_tc_route_2,2026-12-20,siegenite_tc,GDS,14523,6511,2531.5,295.49x355.05,16.0,6808.7,83.9,0.0,3.3,0.0971,6,0,siegenite_tc_route_2.rst
siegenite_tc_signoff_2,2026-12-20,siegenite_tc,sign-off of siegenite_tc_route_2: FAIL: record; drc open,14523,6511,2531.5,295.49x355.05,16.0,6808.7,79.7,0.0,4.9,0.0971,6,70 markers V4.S.1-2-3,siegenite_tc_signoff_2.rst
siegenite_tc_route_3,2026-12-20,siegenite_tc,GDS,14523,6511,2531.5,295.49x355.05,16.0,6255.0,98.6,0.0,5.8,0.0971,6,0,siegenite_tc_route_3.rst
siegenite_tc_signoff_3,2026-12-20,siegenite_tc,sign-off of siegenite_tc_route_3: PASS,14523,6511,2531.5,295.49x355.05,16.0,6255.0,98.3,0.0,5.9,0.0971,6,0,siegenite_tc_signoff_3.rst
signoff_clean_1,2026-12-20,both,sign-off from a clean checkout: PASS,14523,6511,2531.5,295.49x355.05,16.0,6255.0,98.3,0.0,5.9,0.0971,6,0,signoff_clean_1.rst
siegenite_tc_clock_1,2026-12-20,siegenite_tc,GDS,14533,6520,2534.7,295.49x355.05,16.0,6130.2,91.2,0.0,7.1,0.1035,18,0,siegenite_tc_clock_1.rst
tc_tile_signoff_2,2026-12-20,tc_tile,sign-off of tc_tile_route_1: new bench; PASS,12943,2721,1857.2,67.23,51.9,2185.3,98.1,0.0,7.6,0.0984,0,0,tc_tile_signoff_2.rst
siegenite_tc_signoff_4,2026-12-20,siegenite_tc,sign-off of siegenite_tc_clock_1: PASS,14533,6520,2534.7,295.49x355.05,16.0,6130.3,91.4,0.0,6.7,0.1035,18,0,siegenite_tc_signoff_4.rst
tc_tile_drc_1,2026-12-20,tc_tile,DRC draws on tc_tile_route_1,12943,2721,1857.2,67.23,51.9,2185.3,not timed,not timed,not timed,0.0984,0,deck passed in 14 draws; 49 of 49 windows,drc_coverage_1.rst
siegenite_tc_drc_1,2026-12-20,siegenite_tc,DRC draws on siegenite_tc_clock_1,14533,6520,2534.7,295.49x355.05,16.0,6130.2,not timed,not timed,not timed,0.1035,18,deck passed in 3 draws; 383 of 1080 windows,drc_coverage_1.rst
release_1_0,2026-12-20,both,sign-off from a clean checkout,14533,6520,2534.7,295.49x355.05,16.0,6130.2,91.4,0.0,6.7,0.1035,18,0,release_1_0.rst
tc_tile_power_1,2026-12-20,tc_tile,GDS,11568,2008,1604.6,67.23,44.2,1856.5,80.4,0.0,3.9,0.1154,0,0,tc_tile_power_1.rst
tc_tile_signoff_3,2026-12-20,tc_tile,sign-off of tc_tile_power_1,11568,2008,1604.6,67.23,44.2,1856.6,89.7,0.0,2.9,0.1154,0,0,tc_tile_power_1.rst
siegenite_tc_clock_2,2026-12-20,siegenite_tc,GDS,not recorded,6520,not recorded,295.49x355.05,16.0,not recorded,107.3,0.0,6.5,not recorded,not recorded,0,siegenite_tc_clock_2.rst
tc_tile_power_2,2026-12-20,tc_tile,GDS,11568,2008,1604.6,67.23,44.2,1868.2,80.1,0.0,8.7,0.1154,0,0,tc_tile_power_1.rst
siegenite_tc_clock_3,2026-12-20,siegenite_tc,GDS,14542,6520,2537.3,295.49x355.05,16.0,6101.3,114.7,0.0,6.5,0.1093,5,0,siegenite_tc_clock_2.rst
tc_tile_signoff_4,2026-12-20,tc_tile,sign-off of tc_tile_power_2,11568,2008,1604.6,67.23,44.2,1868.3,90.2,0.0,8.1,0.1154,0,0,tc_tile_power_1.rst
siegenite_tc_signoff_5,2026-12-20,siegenite_tc,sign-off of siegenite_tc_clock_3,14542,6520,2537.3,295.49x355.05,16.0,6101.4,106.8,0.0,6.1,0.1093,5,0,siegenite_tc_signoff_5.rst
tc_tile_drc_2,2026-12-20,tc_tile,DRC draws on tc_tile_power_2,11568,2008,1604.6,67.23,44.2,1868.2,not timed,not timed,not timed,0.1154,0,deck passed in 10 draws; 49 of 49 windows,drc_coverage_2.rst
release_1_1,2026-12-20,both,sign-off from a clean checkout: PASS,14542,6520,2537.3,295.49x355.05,16.0,6101.4,106.8,0.0,6.1,0.1093,5,0,release_1_1.rst
siegenite_tc_drc_2,2026-12-21,siegenite_tc,DRC draws on siegenite_tc_clock_3,14542,6520,2537.3,295.49x355.05,16.0,6101.3,not timed,not timed,not timed,0.1093,5,deck passed in 14 draws; 754 of 1080 windows,drc_coverage_2.rst
siegenite_tc_drc_3,2026-12-21,siegenite_tc,DRC draws on siegenite_tc_clock_3 rebuilt,14542,6520,2537.3,295.49x355.05,16.0,6101.3,not timed,not timed,not timed,0.1093,5,deck passed in 14 more draws; 975 of 1080 windows,drc_coverage_2.rst
tile_timed_1,2026-12-21,tc_tile,timed bench and scan shift of tc_tile_power_2 at SS and FF: PASS; bench fails from 912 ps,11568,2008,1604.6,67.23,44.2,1868.2,not timed,not timed,not timed,0.1154,0,not run,timed_run_1.rst
siegenite_tc_drc_4,2026-12-21,siegenite_tc,DRC draws on siegenite_tc_clock_3 rebuilt,14542,6520,2537.3,295.49x355.05,16.0,6101.3,not timed,not timed,not timed,0.1093,5,deck passed in 10 more draws; 1036 of 1080 windows,drc_coverage_2.rst
ci_clean_3,2026-12-21,both,CI from a clean clone of 3287468: 20 passed; 0 failed,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not timed,not timed,not timed,not recorded,not routed,not run,ci_clean_3.rst
siegenite_tc_drc_5,2026-12-21,siegenite_tc,DRC draws on siegenite_tc_clock_3 rebuilt,14542,6520,2537.3,295.49x355.05,16.0,6101.3,not timed,not timed,not timed,0.1093,5,deck passed in 5 more draws; 1052 of 1080 windows,drc_coverage_2.rst
siegenite_tc_regs_1,2026-12-22,siegenite_tc,GDS,14540,6521,2537.8,295.49x355.05,16.0,6217.5,126.8,0.0,5.3,0.0944,8,0,register_reset_1.rst
tc_tile_signoff_5,2026-12-22,tc_tile,sign-off of tc_tile_power_2,11568,2008,1604.6,67.23,44.2,1868.3,90.2,0.0,8.1,0.1154,0,0,register_reset_1.rst
siegenite_tc_signoff_6,2026-12-22,siegenite_tc,sign-off of siegenite_tc_regs_1,14540,6521,2537.8,295.49x355.05,16.0,6217.6,123.8,0.0,8.3,0.0944,8,0,register_reset_1.rst
release_1_2,2026-12-22,both,sign-off from a clean checkout: PASS,14540,6521,2537.8,295.49x355.05,16.0,6217.6,123.8,0.0,8.3,0.0944,8,0,release_1_2.rst
ci_clean_4,2026-12-22,both,CI from a clean clone of 2a1f582: 20 passed; 0 failed,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not timed,not timed,not timed,not recorded,not routed,not run,release_1_2.rst
siegenite_tc_drc_6,2026-12-22,siegenite_tc,DRC draws on siegenite_tc_regs_1,14540,6521,2537.8,295.49x355.05,16.0,6217.5,not timed,not timed,not timed,0.0944,8,deck passed in 6 draws; 522 of 1080 windows,drc_coverage_3.rst
siegenite_tc_regs_2,2026-12-22,siegenite_tc,GDS,14571,6529,2540.0,295.49x355.05,16.0,6302.9,127.3,0.0,7.6,0.0958,17,0,register_reset_2.rst
tc_tile_signoff_6,2026-12-22,tc_tile,sign-off of tc_tile_power_2,11568,2008,1604.6,67.23,44.2,1868.3,90.2,0.0,8.1,0.1154,0,0,register_reset_2.rst
siegenite_tc_signoff_7,2026-12-22,siegenite_tc,sign-off of siegenite_tc_regs_2,14571,6529,2540.0,295.49x355.05,16.0,6302.9,124.9,0.0,6.4,0.0958,17,0,register_reset_2.rst
release_1_3,2026-12-22,both,sign-off from a clean checkout: PASS,14571,6529,2540.0,295.49x355.05,16.0,6302.9,124.9,0.0,6.4,0.0958,17,0,release_1_3.rst
ci_clean_5,2026-12-22,both,CI from a clean clone of 77a0749: 20 passed; 0 failed,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not timed,not timed,not timed,not recorded,not routed,not run,release_1_3.rst
siegenite_tc_drc_7,2026-12-22,siegenite_tc,DRC draws on siegenite_tc_regs_2,14571,6529,2540.0,295.49x355.05,16.0,6302.9,not timed,not timed,not timed,0.0958,17,deck passed in 7 draws; 555 of 1080 windows,drc_coverage_4.rst
