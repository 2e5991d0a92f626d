run,rtl,window_depth,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth_depth16,7a6509aac302,16,synthesis,84664,3,,,,,37993,first_synthesis.rst
synth_depth32,7a6509aac302,32,synthesis,91947,0,,,,,39028,first_synthesis.rst
synth_depth48,7a6509aac302,48,synthesis,97803,-6,,,,,39949,first_synthesis.rst
synth_depth64,7a6509aac302,64,synthesis,105558,-6,,,,,41020,first_synthesis.rst
synth_depth80,7a6509aac302,80,synthesis,112896,-4,,,,,42078,first_synthesis.rst
place_pitch72,earlier,64,placement,,36.4,0,,,,,floorplan_and_grid.rst
place_pitch54,earlier,64,placement,127473,43.2,0,10.3,,,,floorplan_and_grid.rst
place_die314,earlier,64,placement,126117,21.0,0,,,,45843,floorplan_and_grid.rst
place_die315,earlier,64,placement,125902,10.1,0,7.3,,,45830,floorplan_and_grid.rst
place_depth16,7a6509aac302,16,placement,94273,22.4,0,7.6,,,41349,first_synthesis.rst
place_depth64,7a6509aac302,64,placement,117665,19.2,0,11.8,,,44902,place_depth64.rst
equiv_place_depth16,ba8b9c12e687,16,placement,95947,21.8,0,10.5,,,41587,equivalence.rst
cts_sram_a,7a6509aac302,64,clock tree,148196,-129.4,-11521.9,-198.7,,,47886,clock_tree_sram.rst
cts_sram_b,7a6509aac302,64,clock tree,133754,9.3,0,5.2,,,46440,clock_tree_sram.rst
cts_sram_c,7a6509aac302,64,clock tree,126935,5.2,0,6.2,,,45814,clock_tree_sram.rst
cts_sram_d,7a6509aac302,64,clock tree,126235,1.4,0,5.9,,,45767,clock_tree_sram.rst
cts_sram_e,7a6509aac302,64,clock tree,129537,2.4,0,0.9,,,46008,clock_tree_sram.rst
cts_sram_f,7a6509aac302,64,clock tree,124807,1.4,0,5.9,,,45656,clock_tree_sram.rst
cts_sram_g,7a6509aac302,64,clock tree,121446,-9.6,-9.6,-216.6,,,45392,clock_tree_sram.rst
route_depth64,7a6509aac302,64,final,128701,2.8,0,3.4,0,0,45995,clock_tree_sram.rst
route_depth16_run1,ba8b9c12e687,16,final,104881,26.3,0,4.1,0,0,42524,route_depth16.rst
route_depth16_run2,dc50033fd980,16,final,109916,42.3,0,6.9,0,0,42941,route_depth16.rst
route_freeze,8e678e3,16,final,107431,9.1,0,6.2,0,0,42724,route_final.rst
signoff_freeze,8e678e3,16,sign-off,107431,17.8,0,6.4,0,0,42724,signoff_freeze.rst
route_scan_tree,d841877,16,final,105273,38.2,0,7.7,0,0,42593,scan_enable_tree.rst
se1,d841877,16,sign-off slack and electrical,105273,46.2,0,8.0,0,0,42593,scan_enable_tree.rst
cts_tap_at_driver,uncommitted trial,16,clock tree,103577,32.0,0,6.2,,,,timing_margin.rst
route_sram_taps,uncommitted trial,16,final,105058,40.7,0,7.9,,,,timing_margin.rst
route_sram_taps_chains,uncommitted trial,16,final,102673,34.0,0,8.5,,,,timing_margin.rst
route_sram_taps_lead110,uncommitted trial,16,final,102438,48.4,0,3.0,0,0,42347,timing_margin.rst
se2,uncommitted trial,16,sign-off slack and electrical,102438,88.0,0,-40.3,0,0,42347,timing_margin.rst
se2b,uncommitted trial,16,sign-off slack,102438,88.0,0,3.9,,,,timing_margin.rst
route_chains_by_leaf,a7128b3,16,final,103402,46.5,0,8.4,0,0,42394,timing_margin.rst
signoff_clean_fc3fa1f,fc3fa1f,16,sign-off (FAIL on record),105273,46.2,0,8.0,0,0,42593,release_1_0.rst
se3,a7128b3,16,sign-off slack electrical placement routing power,103402,74.7,0,8.1,0,0,42394,timing_margin.rst
signoff_closure,a7128b3,16,sign-off,103402,74.7,0,8.1,0,0,42394,signoff_closure.rst
signoff_clean_f1943b4,f1943b4,16,sign-off,103402,74.7,0,8.1,0,0,42394,release_1_0.rst
signoff_clean_a10c2f9,a10c2f9,16,sign-off,103402,74.7,0,8.1,0,0,42394,release_1_0.rst
signoff_clean_098cdb0,098cdb0,16,sign-off,103402,74.7,0,8.1,0,0,42394,release_1_0.rst
signoff_release_098cdb0,098cdb0,16,sign-off --release,103402,74.7,0,8.1,0,0,42394,release_1_0.rst
signoff_drc_seed2,098cdb0,16,sign-off drc --seed 2,103402,,,,,0,42394,release_1_0.rst
signoff_drc_seed3,098cdb0,16,sign-off drc --seed 3,103402,,,,,0,42394,release_1_0.rst
signoff_drc_seed4,098cdb0,16,sign-off drc --seed 4,103402,,,,,0,42394,release_1_0.rst
signoff_drc_seed5,098cdb0,16,sign-off drc --seed 5,103402,,,,,0,42394,release_1_0.rst
signoff_drc_seed6,098cdb0,16,sign-off drc --seed 6,103402,,,,,0,42394,release_1_0.rst
signoff_drc_seed7,098cdb0,16,sign-off drc --seed 7,103402,,,,,0,42394,release_1_0.rst
r11_trial_icgx1_root,b6ca47e,16,global route,96580,42.1,0,8.7,0,,42137,release_1_1.rst
r11_trial_delay_cells,b6ca47e,16,global route,95066,28.2,0,8.9,0,,41991,release_1_1.rst
r11_trial_delay_cells_missed_only,b6ca47e,16,global route,91345,13.7,0,8.0,0,,,release_1_1.rst
r11_trial_no_root_missed_only,b6ca47e,16,global route,92821,35.2,0,8.0,0,,,release_1_1.rst
r11_trial_no_root_missed_only,b6ca47e,16,sign-off slack and power,92826,30.0,,5.3,,,41644,release_1_1.rst
r11_trial_place_no_resize,b6ca47e,16,global route,93157,5.1,0,8.1,0,,,release_1_1.rst
r11_trial_no_cts_hold,b6ca47e,16,global route,93241,3.6,0,8.0,0,,,release_1_1.rst
r11_trial_leaf_gates,b6ca47e,16,global route,91521,29.3,0,8.1,0,,,release_1_1.rst
r11_trial_leaf_gates_setup45,b6ca47e,16,global route,91693,77.7,0,8.1,0,,,release_1_1.rst
r11_clean_8e11061_leaf_gates,b6ca47e,16,sign-off (stopped),94090,61.0,,2.0,0,0,,release_1_1.rst
r11_clean_821272d,b6ca47e,16,final,96334,59.0,0,-2.0,0,0,41903,release_1_1.rst
r11_trial_hold_eco,b6ca47e,16,hold ECO on the routed design of 821272d,96489,59.0,0,11.0,0,0,41915,release_1_1.rst
r11_trial_hold_eco,b6ca47e,16,sign-off timing (--only timing),96489,64.3,,8.6,,,,release_1_1.rst
r11_trial_hold_margins_5_5,b6ca47e,16,final,96286,62.3,0,11.1,0,0,41896,release_1_1.rst
r11_trial_hold_margins_0_0,b6ca47e,16,final,96393,69.6,0,11.0,0,0,41898,release_1_1.rst
r11_trial_hold_margins_2_3,b6ca47e,16,final,95628,55.7,0,11.0,0,0,41845,release_1_1.rst
r11_clean_821272d,b6ca47e,16,whole sign-off,96334,63.5,,-4.1,0,0,,release_1_1.rst
r11_clean_cfc3dc4,b6ca47e,16,final,95628,55.7,0,11.0,0,0,41845,release_1_1.rst
r11_clean_cfc3dc4,b6ca47e,16,whole sign-off,95628,70.6,,9.9,0,0,,release_1_1.rst
r12_eco_values_only,37b3ef9,16,eco final,95681,52.0,0,11.1,0,0,41851,release_1_2.rst
r12_eco_clean_52a1377,37b3ef9,16,eco final,95706,50.4,0,11.1,0,0,41853,release_1_2.rst
r12_ci_52a1377,37b3ef9,16,eco final,95706,50.4,0,11.1,0,0,41853,release_1_2.rst
r12_clean_52a1377,37b3ef9,16,whole sign-off,95706,70.6,,9.1,0,0,,release_1_2.rst
r12_ci_e1d6823,37b3ef9,16,eco final,95706,50.4,0,11.1,0,0,41853,release_1_2.rst
r13_tail_fix_only,uncommitted (tail fix only),16,final,92957,88.3,0,11.0,0,0,41664,release_1_3.rst
r13_fixed_eco_stop_clk,fcca488,16,eco (stopped),,,,,0,0,,release_1_3.rst
r13_fixed_eco_stop_one_load,fcca488,16,eco (stopped),,,,,0,0,,release_1_3.rst
r13_fixed_8ec65fc,fcca488,16,final,95643,71.2,0,11.1,0,0,41875,release_1_3.rst
r13_partial_signoff,fcca488,16,sign-off timing and layout checks,95643,77.3,,5.9,0,,,release_1_3.rst
r13_ci_d8bee68,d8bee68,16,final,95643,71.2,0,11.1,0,0,41875,release_1_3.rst
r13_clean_d8bee68,d8bee68,16,whole sign-off,95643,77.3,,5.9,0,0,,release_1_3.rst
r13_ci_0822863,d8bee68,16,final,95643,71.2,0,11.1,0,0,41875,release_1_3.rst
r14_select_timed_on_1_3,d8bee68,16,final (select's case analysis lifted),95643,-250.6,-210282,,0,0,41875,release_1_4.rst
r14_fixed_c43f4ad,c43f4ad,16,final,94925,82.1,0,11.1,0,0,41847,release_1_4.rst
r14_partial_signoff,c43f4ad,16,sign-off slack and electrical,94925,80.6,,8.1,0,,,release_1_4.rst
r14_ci_3e80200,3e80200,16,final,94925,82.1,0,11.1,0,0,41847,release_1_4.rst
r14_clean_3e80200,3e80200,16,whole sign-off,94925,80.6,,8.1,0,0,,release_1_4.rst
r14_ci_5ede2cf,3e80200,16,final,94925,82.1,0,11.1,0,0,41847,release_1_4.rst
probe_hot_set,5538e3a,16,bench probe,,,,,,,,hot_set.rst
hold_census_3e80200,3e80200,16,final (census),94925,,,,,,,hold_buffers.rst
tests_f7cdde5,3e80200,16,whole sign-off,94925,80.6,,8.1,0,0,,interface_rules.rst
ci_72fbb95,3e80200,16,final,94925,82.1,0,11.1,0,0,41847,hot_set.rst
ci_f7cdde5,3e80200,16,final,94925,82.1,0,11.1,0,0,41847,interface_rules.rst
probe_write_order,1854282,16,bench probe,,,,,,,,write_order.rst
r15_place_keep0_on_1_4,1854282 with PLACE_KEEP_RESIZE 0 (uncommitted),16,final,92281,82.6,0,11.1,0,0,41724,release_1_5.rst
r15_synth_high_keep0,6aa29f1 less a comment of the synthesis script,16,final,89412,70.8,0,11.1,0,0,41749,release_1_5.rst
r15_partial_signoff,6aa29f1 less a comment of the synthesis script,16,sign-off timing and electrical checks,89412,75.9,,8.6,0,,,release_1_5.rst
r15_clean_e239d5f,e239d5f,16,whole sign-off,89412,75.9,,8.6,0,0,,release_1_5.rst
r15_tests_b5622ce,b5622ce,16,whole sign-off,89412,75.9,,8.6,0,0,,interface_rules.rst
r15_ci_e239d5f,e239d5f,16,final,89412,70.8,0,11.1,0,0,41749,release_1_5.rst
r15_ci_b5622ce,b5622ce,16,final,89412,70.8,0,11.1,0,0,41749,release_1_5.rst
