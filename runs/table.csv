run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place_first_1,place,-133.5,-32909.3,-5.4,,,12228
place_first_2,place,-32.8,-1704.9,-4.6,,,13590
place_first_3,place,-0.9,-1.7,-3.9,0,,13477
place_final,place,1.4,0.0,-2.6,,,13708
route_first,cts,1.9,0.0,1.2,,,14413
route_first,global,-14.1,-47.4,5.3,0,,14415
route_first,final,-2.0,-2.4,-2.4,0,0,14415
second_pass,place,0.2,0.0,21.2,,,13734
second_pass,cts,4.6,0.0,4.0,,,14289
second_pass,global,-0.1,-0.1,5.0,0,,14291
second_pass,route,-3.7,-26.3,-2.8,0,0,14291
second_pass,eco,7.0,0.0,5.0,0,0,
second_pass,final,7.0,0.0,5.0,,,14297
revb_change1_trial,eco,7.0,,5.0,,0,
revb_first_cut,eco,-47.0,,5.0,,0,
revb,eco,7.0,0.0,4.0,,0,
third_pass,place,-3.4,-4.8,14.8,,,
third_pass,cts,5.6,0.0,6.9,,,
third_pass,global,-5.4,-11.5,3.2,0,,
third_pass,final,3.1,0.0,3.5,,0,14315
revb_third_pass,eco,3.2,,3.9,,0,
revb_scan_fix,eco,3.2,,3.9,,0,
fourth_run,place,-3.4,-4.8,14.8,,,
fourth_run,cts,5.6,0.0,7.0,,,
fourth_run,global,-4.8,-8.3,6.9,0,,
fourth_run,route,-11.5,-11.5,-2.2,,0,
fourth_run,eco,2.4,0.0,4.4,,0,
fourth_run,final,2.4,0.0,4.4,,0,14325
release_revb,eco,2.4,0.0,4.4,,0,
revb_landing_strict,eco,,,,,39,
revb_landing_first,eco,1.8,0.0,4.5,,0,
revb_landing_held,eco,1.1,0.0,4.4,,0,
revb_flag_landing_held,eco,2.3,0.0,4.5,,0,
release_1_1_a,final,2.4,0.0,4.4,,0,14325
release_1_1_flag,eco,2.3,0.0,4.5,,0,
release_1_1_both,eco,1.1,0.0,4.4,,0,
release_1_3_lp,cts,5.8,0.0,9.3,,,
release_1_3_lp,global,-5.1,-5.1,-10.7,0,,
release_1_3_lp,eco,4.8,0.0,5.0,,0,
release_1_3_lp,final,4.8,0.0,5.0,,0,13309
release_1_3_compact,final,10.2,0.0,4.7,,0,14276
fast_trial1,place,-3.8,-51.9,14.8,,,
fast_trial1,cts,1.5,0.0,8.1,,,
fast_trial1,global,-9.8,-36.3,-5.7,0,,
fast_trial1,final,4.3,0.0,4.7,,0,14212
fast_trial2,cts,0.8,0.0,10.0,,,
fast_trial3,cts,4.6,0.0,6.1,,,
fast_trial3,global,-1.3,-3.1,2.3,0,,
fast_trial3,final,3.4,0.0,5.1,,0,14062
fast_trial4,place,-3.0,-42.3,21.1,,,
fast_trial4,cts,3.6,0.0,9.3,,,
fast_trial5,cts,3.8,0.0,9.2,,,
fast_trial7,cts,1.5,0.0,-9.9,,,
fast_trial7,global,-4.7,-5.0,-8.5,0,,
fast_trial7,eco,-21.1,-48.7,5.2,,,
fast_trial8,cts,3.8,0.0,9.2,,,
fast_trial8,global,-8.5,-46.2,-0.7,0,,
fast_trial8,eco,4.7,0.0,5.0,,0,
fast_trial8,final,4.7,0.0,5.0,,0,14083
fast_trial9,cts,3.8,0.0,9.2,,,
release_1_4_fast,cts,3.8,0.0,9.2,,,
release_1_4_fast,global,-8.8,-33.9,3.3,0,,
release_1_4_fast,eco,1.5,0.0,5.0,,0,
release_1_4_fast,final,1.5,0.0,5.0,,0,14082
release_1_4_second_fast,cts,3.8,0.0,9.2,,,
release_1_4_second_fast,global,-8.8,-33.9,3.3,0,,
release_1_4_second_fast,eco,1.5,0.0,5.0,,0,
release_1_4_second_fast,final,1.5,0.0,5.0,,0,14082
ram32_trial1,place,-0.5,-0.5,14.9,,,
ram32_trial3,place,6.9,0.0,18.6,,,
ram32_trial4,place,-114.5,-31745.0,15.2,,,
ram32_trial1,cts,4.7,0.0,10.0,,,
ram32_trial1,global,-9.5,-43.4,6.0,0,,
ram32_trial1,route,10.8,0.0,-5.3,,0,
ram32_trial1,eco,10.9,0.0,5.1,,0,
ram32_trial1,final,10.9,0.0,5.1,,0,14292
release_1_5_ram32,place,-0.5,-0.5,14.9,,,
release_1_5_ram32,cts,4.7,0.0,10.0,,,
release_1_5_ram32,global,-9.5,-43.4,6.0,0,,
release_1_5_ram32,route,10.8,0.0,-5.3,,0,
release_1_5_ram32,eco,10.9,0.0,5.1,,0,
release_1_5_ram32,final,10.9,0.0,5.1,,0,14292
ram32_trial12,place,-1.2,-1.2,15.4,,,
ram32_trial12,cts,3.1,0.0,2.1,,,
ram32_trial12,global,-7.9,-40.1,-2.6,0,,
ram32_trial13,place,1.8,0.0,15.8,,,
ram32_trial13,cts,3.9,0.0,7.7,,,
ram32_trial13,global,-2.6,-5.3,-1.6,0,,
ram32_trial14,place,6.4,0.0,15.2,,,
ram32_trial14,cts,5.3,0.0,7.0,,,
ram32_trial14,global,-12.9,-37.4,1.8,0,,
ram32_trial15,place,4.1,0.0,15.1,,,
ram32_trial15,cts,0.2,0.0,3.8,,,
ram32_trial15,global,-2.5,-5.3,0.6,0,,
ram32_trial16,place,-1.8,-1.8,15.0,,,
ram32_trial16,cts,5.2,0.0,9.9,,,
ram32_trial16,global,-15.9,-121.9,3.4,0,,
