name,figure,value
gre_slice,bench_apb_release_access_edges,3
gre_slice,bench_fold_alone_ghost_points_per_cycle,7.984
gre_slice,bench_fold_shared_ghost_points_per_cycle,4.004
gre_slice,bench_fold_shared_local_points_per_cycle,4.035
gre_slice,bench_ghost_points_per_cycle,8
gre_slice,bench_halo_queue_depth,8
gre_slice,bench_halo_stall_beats,31
gre_slice,bench_halo_stall_floor,24
gre_slice,bench_itp_points_per_cycle,8
gre_slice,bench_mbist_cycles,2564
gre_slice,bench_pencil_points_per_cycle,7.922
gre_slice,bench_pencil_request_interval,4
gre_slice,bench_reset_to_first_local_cycles,136
gre_slice,bench_scan_chain_0_length,4461
gre_slice,bench_scan_chain_1_length,4312
gre_slice,bench_scan_chain_2_length,4309
gre_slice,bench_scan_chain_3_length,4424
gre_slice,bench_scan_chain_4_length,4295
gre_slice,bench_scan_chain_5_length,4411
gre_slice,bench_scan_chain_6_length,4437
gre_slice,bench_scan_chain_7_length,4490
gre_slice,bench_virus_end_ns,1954.81
gre_slice,bench_virus_slice0_end_ns,3182.86
gre_slice,bench_virus_slice0_fold_points_per_cycle,8
gre_slice,bench_virus_slice0_pencil_points_per_cycle,8
gre_slice,bench_virus_slice0_start_ns,3066.51
gre_slice,bench_virus_slice1_end_ns,3299.22
gre_slice,bench_virus_slice1_fold_points_per_cycle,8
gre_slice,bench_virus_slice1_pencil_points_per_cycle,8
gre_slice,bench_virus_slice1_start_ns,3182.86
gre_slice,bench_virus_slice2_end_ns,3415.57
gre_slice,bench_virus_slice2_fold_points_per_cycle,8
gre_slice,bench_virus_slice2_pencil_points_per_cycle,8
gre_slice,bench_virus_slice2_start_ns,3299.22
gre_slice,bench_virus_slice3_end_ns,3531.92
gre_slice,bench_virus_slice3_fold_points_per_cycle,8
gre_slice,bench_virus_slice3_pencil_points_per_cycle,8
gre_slice,bench_virus_slice3_start_ns,3415.57
gre_slice,bench_virus_start_ns,1489.4
gre_slice,cell_area_um2,4569.84
gre_slice,core_area_um2,12135.2
gre_slice,die_area_um2,12615.8
gre_slice,excepted_endpoints,0
gre_slice,exceptions,2
gre_slice,hold_slack_ns,0.008575
gre_slice,period_ns,0.909
gre_slice,power_mw,93.1131
gre_slice,setup_slack_ns,0.003406
gre_slice,synth_cells,30767
gre_slice,timed_endpoints,36728
gre_slice,wire_length_um,232137
gre_top,bench_apb_release_access_edges,3
gre_top,bench_fold_alone_ghost_points_per_cycle,7.984
gre_top,bench_fold_shared_ghost_points_per_cycle,4.004
gre_top,bench_fold_shared_local_points_per_cycle,4.035
gre_top,bench_ghost_points_per_cycle,8
gre_top,bench_halo_queue_depth,8
gre_top,bench_halo_stall_beats,31
gre_top,bench_halo_stall_floor,24
gre_top,bench_itp_points_per_cycle,8
gre_top,bench_mbist_cycles,2564
gre_top,bench_pencil_points_per_cycle,7.922
gre_top,bench_pencil_request_interval,4
gre_top,bench_reset_to_first_local_cycles,136
gre_top,bench_scan_chain_0_length,4461
gre_top,bench_scan_chain_1_length,4312
gre_top,bench_scan_chain_2_length,4309
gre_top,bench_scan_chain_3_length,4424
gre_top,bench_scan_chain_4_length,4295
gre_top,bench_scan_chain_5_length,4411
gre_top,bench_scan_chain_6_length,4437
gre_top,bench_scan_chain_7_length,4490
gre_top,bench_virus_end_ns,1954.81
gre_top,bench_virus_slice0_end_ns,3182.86
gre_top,bench_virus_slice0_fold_points_per_cycle,8
gre_top,bench_virus_slice0_pencil_points_per_cycle,8
gre_top,bench_virus_slice0_start_ns,3066.51
gre_top,bench_virus_slice1_end_ns,3299.22
gre_top,bench_virus_slice1_fold_points_per_cycle,8
gre_top,bench_virus_slice1_pencil_points_per_cycle,8
gre_top,bench_virus_slice1_start_ns,3182.86
gre_top,bench_virus_slice2_end_ns,3415.57
gre_top,bench_virus_slice2_fold_points_per_cycle,8
gre_top,bench_virus_slice2_pencil_points_per_cycle,8
gre_top,bench_virus_slice2_start_ns,3299.22
gre_top,bench_virus_slice3_end_ns,3531.92
gre_top,bench_virus_slice3_fold_points_per_cycle,8
gre_top,bench_virus_slice3_pencil_points_per_cycle,8
gre_top,bench_virus_slice3_start_ns,3415.57
gre_top,bench_virus_start_ns,1489.4
gre_top,cell_area_um2,11195.2
gre_top,core_area_um2,207013
gre_top,die_area_um2,208983
gre_top,excepted_endpoints,480
gre_top,exceptions,13
gre_top,hold_slack_ns,0.008509
gre_top,max_delays_ns,16.318
gre_top,period_ns,0.909
gre_top,power_mw,457.387
gre_top,setup_slack_ns,0.007326
gre_top,synth_cells,58752
gre_top,timed_endpoints,92990
gre_top,wire_length_um,1.54122e+06
