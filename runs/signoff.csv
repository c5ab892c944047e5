name,figure,value
spmv,bench_block_cycles,1763
spmv,bench_round_trip_cycles,8
spmv,bench_xload_cycles,512
spmv,cell_area_um2,4977.13
spmv,core_area_um2,112674
spmv,die_area_um2,112674
spmv,excepted_endpoints,642
spmv,exceptions,9
spmv,hold_slack_ns,0.011841
spmv,max_delays_ns,1.25
spmv,period_ns,1.25
spmv,power_mw,215.837
spmv,setup_slack_ns,0.059513
spmv,synth_cells,18779
spmv,timed_endpoints,31816
spmv,wire_length_um,317836
spmv_2row,bench_block_cycles,1763
spmv_2row,bench_round_trip_cycles,8
spmv_2row,bench_xload_cycles,512
spmv_2row,cell_area_um2,5143.79
spmv_2row,core_area_um2,113374
spmv_2row,die_area_um2,113374
spmv_2row,excepted_endpoints,750
spmv_2row,exceptions,9
spmv_2row,hold_slack_ns,0.003507
spmv_2row,max_delays_ns,1.111
spmv_2row,period_ns,1.111
spmv_2row,power_mw,242.673
spmv_2row,setup_slack_ns,0.050345
spmv_2row,synth_cells,18855
spmv_2row,timed_endpoints,31948
spmv_2row,wire_length_um,361451
spmv_900,bench_block_cycles,1763
spmv_900,bench_round_trip_cycles,8
spmv_900,bench_xload_cycles,512
spmv_900,cell_area_um2,5000.15
spmv_900,core_area_um2,112674
spmv_900,die_area_um2,112674
spmv_900,excepted_endpoints,654
spmv_900,exceptions,9
spmv_900,hold_slack_ns,0.009712
spmv_900,max_delays_ns,1.111
spmv_900,period_ns,1.111
spmv_900,power_mw,242.196
spmv_900,setup_slack_ns,0.031616
spmv_900,synth_cells,19064
spmv_900,timed_endpoints,31948
spmv_900,wire_length_um,314584
spmv_eco1,bench_block_cycles,1763
spmv_eco1,bench_round_trip_cycles,8
spmv_eco1,bench_xload_cycles,512
spmv_eco1,cell_area_um2,5006.95
spmv_eco1,core_area_um2,112674
spmv_eco1,die_area_um2,112674
spmv_eco1,excepted_endpoints,642
spmv_eco1,exceptions,9
spmv_eco1,hold_slack_ns,0.00974
spmv_eco1,max_delays_ns,1.25
spmv_eco1,period_ns,1.25
spmv_eco1,power_mw,215.876
spmv_eco1,setup_slack_ns,0.059259
spmv_eco1,synth_cells,18993
spmv_eco1,timed_endpoints,31948
spmv_eco1,wire_length_um,327245
spmv_eco2,bench_block_cycles,1763
spmv_eco2,bench_round_trip_cycles,8
spmv_eco2,bench_xload_cycles,512
spmv_eco2,cell_area_um2,5055.76
spmv_eco2,core_area_um2,112674
spmv_eco2,die_area_um2,112674
spmv_eco2,excepted_endpoints,642
spmv_eco2,exceptions,9
spmv_eco2,hold_slack_ns,0.01022
spmv_eco2,max_delays_ns,1.25
spmv_eco2,period_ns,1.25
spmv_eco2,power_mw,216.18
spmv_eco2,setup_slack_ns,0.061043
spmv_eco2,synth_cells,18993
spmv_eco2,timed_endpoints,31948
spmv_eco2,wire_length_um,327620
spmv_eco3,bench_block_cycles,1763
spmv_eco3,bench_round_trip_cycles,8
spmv_eco3,bench_xload_cycles,512
spmv_eco3,cell_area_um2,5055.76
spmv_eco3,core_area_um2,112674
spmv_eco3,die_area_um2,112674
spmv_eco3,excepted_endpoints,642
spmv_eco3,exceptions,9
spmv_eco3,hold_slack_ns,0.01022
spmv_eco3,max_delays_ns,1.25
spmv_eco3,period_ns,1.25
spmv_eco3,power_mw,216.18
spmv_eco3,setup_slack_ns,0.061043
spmv_eco3,synth_cells,18917
spmv_eco3,timed_endpoints,31948
spmv_eco3,wire_length_um,327620
spmv_lane,bench_block_cycles,1763
spmv_lane,bench_round_trip_cycles,8
spmv_lane,bench_xload_cycles,512
spmv_lane,cell_area_um2,2131.28
spmv_lane,core_area_um2,11613.4
spmv_lane,die_area_um2,11850.7
spmv_lane,excepted_endpoints,2188
spmv_lane,exceptions,10
spmv_lane,hold_slack_ns,0.007959
spmv_lane,max_delays_ns,1.37
spmv_lane,period_ns,1.25
spmv_lane,power_mw,26.328
spmv_lane,setup_slack_ns,0.038526
spmv_lane,synth_cells,11393
spmv_lane,timed_endpoints,12526
spmv_lane,wire_length_um,170807
spmv_lane_900,bench_block_cycles,1763
spmv_lane_900,bench_round_trip_cycles,8
spmv_lane_900,bench_xload_cycles,512
spmv_lane_900,cell_area_um2,2176.84
spmv_lane_900,core_area_um2,11613.4
spmv_lane_900,die_area_um2,11850.7
spmv_lane_900,excepted_endpoints,2188
spmv_lane_900,exceptions,10
spmv_lane_900,hold_slack_ns,0.008885
spmv_lane_900,max_delays_ns,1.231
spmv_lane_900,period_ns,1.111
spmv_lane_900,power_mw,29.5482
spmv_lane_900,setup_slack_ns,0.037521
spmv_lane_900,synth_cells,11671
spmv_lane_900,timed_endpoints,12526
spmv_lane_900,wire_length_um,176335
spmv_lane_eco2,bench_block_cycles,1763
spmv_lane_eco2,bench_round_trip_cycles,8
spmv_lane_eco2,bench_xload_cycles,512
spmv_lane_eco2,cell_area_um2,2156.21
spmv_lane_eco2,core_area_um2,11613.4
spmv_lane_eco2,die_area_um2,11850.7
spmv_lane_eco2,excepted_endpoints,2188
spmv_lane_eco2,exceptions,10
spmv_lane_eco2,hold_slack_ns,0.00796
spmv_lane_eco2,max_delays_ns,1.37
spmv_lane_eco2,period_ns,1.25
spmv_lane_eco2,power_mw,26.3624
spmv_lane_eco2,setup_slack_ns,0.038526
spmv_lane_eco2,synth_cells,11393
spmv_lane_eco2,timed_endpoints,12526
spmv_lane_eco2,wire_length_um,171265
