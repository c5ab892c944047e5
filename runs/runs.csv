run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,date
lane_01_place,spmv_lane,global and detailed placement,21.7,0,not timed,not routed,not routed,12694,23706af,2026-12-21
lane_02_clock_tree,spmv_lane,clock tree and repair,15.8,0,10.0,not routed,not routed,2148,da94728,2026-12-21
lane_03_global_route,spmv_lane,global and detailed route,25.2,0,8.2,0,0,2080,da94728,2026-12-21
lane_04_feedthrough_repeaters,spmv_lane,global and detailed route,25.0,0,8.8,1,0,2173,da94728,2026-12-21
lane_05_signoff,spmv_lane,sign-off,39.0,0,8.6,1,0,2173,da94728,2026-12-21
