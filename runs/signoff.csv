name,figure,value
tubeworm,bench_coded_mbps_per_branch,3840
tubeworm,bench_cycles,11072
tubeworm,bench_lanes,3
tubeworm,cell_area_um2,2.1025e+06
tubeworm,coded_mbps_per_lane,1280
tubeworm,core_area_um2,3.8782e+06
tubeworm,die_area_um2,4.05578e+06
tubeworm,excepted_endpoints,5958
tubeworm,exceptions,20
tubeworm,hold_slack_ns,0.067595
tubeworm,max_delays_ns,76.25
tubeworm,period_ns,6.25
tubeworm,power_mw,126.462
tubeworm,setup_slack_ns,0.524575
tubeworm,synth_cells,117701
tubeworm,timed_endpoints,61887
tubeworm,wire_length_um,6.55792e+06
tubeworm4,bench_busy_start_cycle,1064
tubeworm4,bench_busy_start_ns,6646.9
tubeworm4,bench_coded_mbps_per_branch,5120
tubeworm4,bench_coded_mbps_with_start_up,5101.5
tubeworm4,bench_cycles,11072
tubeworm4,bench_lanes,4
tubeworm4,bench_run_end_ns,78181.3
tubeworm4,bench_rx_last_cycle,10436
tubeworm4,bench_rx_last_ns,65221.9
tubeworm4,cell_area_um2,2.89221e+06
tubeworm4,coded_mbps_per_lane,1280
tubeworm4,core_area_um2,5.22365e+06
tubeworm4,die_area_um2,5.42946e+06
tubeworm4,die_aspect,1.58264
tubeworm4,excepted_endpoints,8184
tubeworm4,exceptions,20
tubeworm4,hold_slack_ns,0.061919
tubeworm4,max_delays_ns,76.25
tubeworm4,period_ns,6.25
tubeworm4,power_mw,202.564
tubeworm4,setup_slack_ns,0.320069
tubeworm4,synth_cells,156167
tubeworm4,timed_endpoints,85435
tubeworm4,wire_length_um,9.75797e+06
tubeworm_eco1,bench_coded_mbps_per_branch,3840
tubeworm_eco1,bench_coded_mbps_with_start_up,3826.1
tubeworm_eco1,bench_cycles,11072
tubeworm_eco1,bench_lanes,3
tubeworm_eco1,bench_run_end_ns,77641.3
tubeworm_eco1,cell_area_um2,2.1025e+06
tubeworm_eco1,coded_mbps_per_lane,1280
tubeworm_eco1,core_area_um2,3.8782e+06
tubeworm_eco1,die_area_um2,4.05578e+06
tubeworm_eco1,excepted_endpoints,5962
tubeworm_eco1,exceptions,20
tubeworm_eco1,hold_slack_ns,0.067625
tubeworm_eco1,max_delays_ns,76.25
tubeworm_eco1,period_ns,6.25
tubeworm_eco1,power_mw,125.578
tubeworm_eco1,setup_slack_ns,0.524575
tubeworm_eco1,synth_cells,117638
tubeworm_eco1,timed_endpoints,61895
tubeworm_eco1,wire_length_um,6.56198e+06
