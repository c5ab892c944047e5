run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,date
lane_01_place,spmv_lane,global and detailed placement,21.7,0,not timed,not routed,not routed,12694,23706af,2026-12-21
lane_02_clock_tree,spmv_lane,clock tree and repair,15.8,0,10.0,not routed,not routed,2148,da94728,2026-12-21
lane_03_global_route,spmv_lane,global and detailed route,25.2,0,8.2,0,0,2080,da94728,2026-12-21
lane_04_feedthrough_repeaters,spmv_lane,global and detailed route,25.0,0,8.8,1,0,2173,da94728,2026-12-21
lane_05_signoff,spmv_lane,sign-off,39.0,0,8.6,1,0,2173,da94728,2026-12-21
top_01_clock_tree,spmv,clock tree and repair,59.1,0,15.0,not routed,not routed,4990,773b71c,2026-12-21
top_02_route,spmv,global and detailed route,68.1,0,10.5,0,0,4990,773b71c,2026-12-21
lane_06_signoff_pass,spmv_lane,sign-off (recorded),39.0,0,8.6,1,0,2111,26a60c6,2026-12-21
top_03_signoff,spmv,sign-off,73.5,0,9.4,0,16,4990,773b71c,2026-12-21
lane_07_outline_52,spmv_lane,sign-off (recorded),38.5,0,8.0,9,0,2131,e6a0585,2026-12-21
top_06_strip_52,spmv,global and detailed route,46.4,0,12.9,0,0,5087,9530f3f,2026-12-21
top_07_signoff_pass,spmv,sign-off (recorded),59.5,0,11.8,0,0,4977,d32bbd9,2026-12-21
signoff_make_1,both,make signoff from a clean checkout,32.2,0,8.3,0,0,,08a7f0f,2026-12-21
release_1_0_lane,spmv_lane,sign-off --release (clean checkout),38.5,0,8.0,9,0,2131,08a7f0f,2026-12-22
release_1_0_top,spmv,sign-off --release (clean checkout),59.5,0,11.8,0,0,4977,08a7f0f,2026-12-22
eco1_01_counters,spmv,functional ECO on the routed strip,59.3,0,9.7,0,0,5007,ca9d9b0,2026-12-22
eco1_02_signoff,spmv,sign-off of spmv_eco1 (recorded),59.3,0,9.7,0,0,5007,ca9d9b0,2026-12-22
signoff_make_2,both,make signoff from a clean checkout (release 1.1),32.2,0,8.3,0,0,,fa66f9f,2026-12-22
release_1_1,spmv,sign-off --release (clean checkout),59.3,0,9.7,0,0,5007,fa66f9f,2026-12-22
eco2_01_spares,spmv_lane,spare groups on the routed lane (ECO),38.5,0,8.0,0,0,2156,f867031,2026-12-22
eco2_01_spares,spmv,spare groups on the routed strip (ECO),61.0,0,10.2,0,0,5056,f867031,2026-12-22
eco2_02_signoff,both,sign-off of spmv_lane_eco2 and spmv_eco2 (recorded),38.5,0,8.0,0,0,,0399d26,2026-12-22
signoff_make_3,both,make signoff from a clean checkout (release 1.2; scan faults got empty paths),27.5,0,8.3,0,0,,0399d26,2026-12-22
signoff_make_4,both,make signoff from a clean checkout (release 1.2; leaf hold bound open),27.5,0,8.3,0,0,,5be3e9f,2026-12-22
release_1_2,both,sign-off --release of spmv_lane_eco2 and spmv_eco2 (clean checkout),38.5,0,8.0,0,0,,5be3e9f,2026-12-22
bench_01_mutants,both,bench and mutants (sign-off function checks of all five configurations),not run,not run,not run,not run,not run,,83daf02,2026-12-22
signoff_make_5,both,make signoff from a clean checkout (bench additions; leaf hold bound open),27.5,0,8.3,0,0,,83daf02,2026-12-22
release_1_3,spmv_eco3,metal-only fix of finding 27 on release 1.2's strip; whole sign-off --record,61.0,0,10.2,0,0,,c6546d1,2026-12-22
signoff_make_6,both,make signoff from a clean checkout (release 1.3; leaf hold bound open),27.5,0,8.3,0,0,,d464822,2026-12-23
release_1_3_release,both,sign-off --release of spmv_lane_eco2 and spmv_eco3 (clean checkout),61.0,0,10.2,0,0,,d464822,2026-12-23
grade_01_trial,spmv_lane_900,synthesis at 1.111 ns through the clock tree and repair (then routed),14.7,0,10.0,not routed,not routed,2215,9de67c8,2026-12-23
release_2_0_bench,both,grade bench at 1.25 and 1.111 ns with the end-of-check sweep patch; lock design bench mutants coverage (design failed until the grade's flow and SDC were written),not run,not run,not run,not run,not run,,3920010,2026-12-23
grade_02_strip,spmv_900,strip at 1.111 ns with the grade lane's views and release 1.0's pin map; routed and timed flat,23.7,0,3.0,4,0,5000,ab187a7,2026-12-23
release_2_0,both,whole sign-off --record of spmv_lane_900 then spmv_900 (SIGNOFF PASS 29 and 31),31.6,0,9.7,,0,,4eed40e,2026-12-23
signoff_make_7,all,make signoff from a clean checkout (releases 1.0 to 2.0; leaf hold bound of 1.2 and 1.3 open),23.7,0,3.0,,0,,7bf6d6c,2026-12-23
release_2_0_release,both,sign-off --release of spmv_lane_900 and spmv_900 (clean checkout),31.6,0,9.7,,0,,7bf6d6c,2026-12-23
2row_01_trial,spmv_2row,first floorplan (4.32 um columns) through global route; global route failed in the east column,40.4,0,11.1,9414,not routed,,4ceb473,2026-12-23
2row_01_trial,spmv_2row,second floorplan (7.776 um east column) through detailed route,31.9,0,9.2,0,0,5126,15dd41f,2026-12-23
2row_02_route,spmv_2row,whole sign-off of the first routed layout: FAIL on port register skew (79.9 ps against 55.6),47.8,0,6.6,0,0,5126,bd3e772,2026-12-23
2row_02_route,spmv_2row,station registers on the north end taps; routed and timed flat,27.1,0,6.4,0,0,5144,0469a4e,2026-12-23
release_3_0,both,whole sign-off --record of spmv_lane_900 then spmv_2row (SIGNOFF PASS 29 and 31),50.3,0,3.5,0,0,5144,0469a4e,2026-12-23
signoff_make_8,all,make signoff from a clean checkout (releases 1.0 to 3.0; leaf hold bound of 1.2 and 1.3 open),23.7,0,3.0,,0,,0e0edda,2026-12-23
release_3_0_release,spmv_2row,sign-off --release of spmv_2row (clean checkout),50.3,0,3.5,,0,5144,0e0edda,2026-12-23
shift_assertions,all,assertions held off in shift mode; shift entry check; final netlists proved equal to the mended RTL,,,,,,,45b8fb3,2026-12-24
signoff_make_9,all,make signoff from a clean checkout after the assertions' hold-off (leaf hold bound of 1.2 and 1.3 open),23.7,0,3.0,,0,,45b8fb3,2026-12-24
