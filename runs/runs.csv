run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,die_area_um2,cells
ulc_lane_place,284effe-dirty,ulc_lane,synth,,,,,,3024,,24112
ulc_lane_place,284effe-dirty,ulc_lane,place,0.017,0.000,0.015,0,,,52624,27034
keep_choice,5df5750,ulc,synth,,,,,,4873.8,,32673
keep_choice,5df5750,ulc,synth,,,,,,4395.3,,29309
ulc_place,3c34100-dirty,ulc,synth,,,,,,4098,,26010
ulc_place,3c34100-dirty,ulc,place,-0.047,-0.579,0.040,,,5482,553247,34930
ulc_lane_route,cbe795b-dirty,ulc_lane,place,-0.106,-2.616,0.015,,,4064,,24439
ulc_lane_route,cbe795b-dirty,ulc_lane,cts,0.001,0.000,0.015,,,4395,,27434
ulc_lane_route,cbe795b-dirty,ulc_lane,global_route,-0.025,,0.000,0,,,,
ulc_lane_route,cbe795b-dirty,ulc_lane,route,0.015,0.000,0.015,0,20,4450,,27870
ulc_lane_route,cbe795b-dirty,ulc_lane,final,0.042,0.000,0.013,,20,4450,,27870
ulc_lane_route,cbe795b-dirty,ulc_lane,signoff,0.049,0.000,0.012,,12,,,
ulc_lane_route,2781b36-dirty,ulc_lane,cts,0.004,0.000,0.015,,,4384,,27487
ulc_lane_route,2781b36-dirty,ulc_lane,global_route,-0.036,,-0.002,1,,,,
ulc_lane_route,2781b36-dirty,ulc_lane,route,0.027,0.000,0.015,1,0,4424,,27934
ulc_lane_route,2781b36-dirty,ulc_lane,final,0.036,0.000,0.013,,0,4424,,27934
ulc_route,cbe795b-dirty,ulc,synth,,,,,,3957.5,,25236
ulc_route,cbe795b-dirty,ulc,place,-0.075,-3.155,0.040,,,5468,,33735
ulc_route,cbe795b-dirty,ulc,cts,-0.061,-0.153,0.015,,,5836,,37838
ulc_route,cbe795b-dirty,ulc,global_route,-0.064,-0.371,0.015,0,,,,
ulc_route,cbe795b-dirty,ulc,route,-0.064,-0.371,0.015,0,0,6052,,41043
ulc_route,cbe795b-dirty,ulc,final,-0.026,-0.040,0.011,,0,6052,,41043
ulc_route_frozen,f14aa7b,ulc,place,-0.058,-0.260,0.040,,,5399,,33825
ulc_route_frozen,f14aa7b,ulc,cts,-0.064,-2.287,0.015,,,,,
ulc_route_frozen,f14aa7b,ulc,global_route,-0.048,-1.034,0.015,0,,,,
ulc_route_frozen,f14aa7b,ulc,route,-0.048,-1.034,0.015,,0,,,
ulc_route_frozen,f14aa7b,ulc,route_extracted,-0.033,-0.290,0.006,,,,,
ulc_route_frozen,f14aa7b,ulc,eco,0.017,0.000,0.014,,0,,,
ulc_route_frozen,f14aa7b,ulc,final,0.017,0.000,0.014,,0,,,
ulc_route_reset,3369455,ulc,synth,,,,,,,,25341
ulc_route_reset,3369455,ulc,place,0.022,0.000,0.040,,,5361.2,,33503
ulc_route_reset,3369455,ulc,cts,-0.052,-0.057,0.015,,,,,
ulc_route_reset,3369455,ulc,global_route,-0.044,-0.487,0.015,7,,,,
ulc_route_reset,3369455,ulc,route,-0.044,-0.487,0.015,,0,,,
ulc_route_reset,3369455,ulc,route_extracted,0.019,0.000,0.007,,,,,
ulc_route_reset,3369455,ulc,eco,0.027,0.000,0.013,,0,,,
ulc_route_reset,3369455,ulc,final,0.027,0.000,0.013,,0,,,
ulc_route_clk_end,9906f7c,ulc,place,0.027,0.000,0.040,,,5348.2,,33415
ulc_route_clk_end,9906f7c,ulc,cts,0.029,0.000,0.014,,,,,
ulc_route_clk_end,9906f7c,ulc,global_route,-0.149,-2.118,0.015,17,,,,
ulc_route_clk_end,9906f7c,ulc,route,-0.149,-2.118,0.015,,0,,,
ulc_route_clk_end,9906f7c,ulc,route_extracted,-0.011,-0.063,-0.009,,,,,
ulc_route_clk_end,9906f7c,ulc,eco,0.024,0.000,0.014,,0,,,
ulc_route_clk_end,9906f7c,ulc,final,0.024,0.000,0.014,,0,,,
release,c25938c,ulc_lane,synth,,,,,,2744,,21574
release,c25938c,ulc_lane,place,-0.022,-0.098,0.015,,,4068,52624,
release,c25938c,ulc_lane,cts,0.004,0.000,0.015,,,4384,,
release,c25938c,ulc_lane,route,0.027,0.000,0.015,,0,4424,,
release,c25938c,ulc_lane,final,0.036,0.000,0.013,,0,4424,,
release,c25938c,ulc_lane,signoff,0.035,0.000,0.012,,0,,52624,21556
release,c25938c,ulc,synth,,,,,,,,25341
release,c25938c,ulc,place,0.028,0.000,0.032,,,5361,553247,33498
release,c25938c,ulc,cts,0.013,0.000,0.015,,,,,
release,c25938c,ulc,global_route,-0.050,-0.544,0.005,3,,,,
release,c25938c,ulc,route_extracted,0.000,0.000,0.009,,0,,,
release,c25938c,ulc,eco,0.031,0.000,0.012,,0,,,
release,c25938c,ulc,final,0.031,0.000,0.012,,0,,,
release,c25938c,ulc,signoff,0.031,0.000,0.012,,0,,553247,25333
release,b8b48fb,ulc_lane,synth,,,,,,2744,,21574
release,b8b48fb,ulc_lane,place,-0.022,-0.098,0.015,,,4068,52624,
release,b8b48fb,ulc_lane,cts,0.004,0.000,0.015,,,4384,,
release,b8b48fb,ulc_lane,route,0.027,0.000,0.015,,0,4424,,
release,b8b48fb,ulc_lane,final,0.036,0.000,0.013,,0,4424,,
release,b8b48fb,ulc_lane,signoff,0.035,0.000,0.012,,0,,52624,21556
release,b8b48fb,ulc,synth,,,,,,,,25341
release,b8b48fb,ulc,place,0.028,0.000,0.032,,,5361,553247,33498
release,b8b48fb,ulc,cts,0.013,0.000,0.015,,,,,
release,b8b48fb,ulc,global_route,-0.050,-0.544,0.005,3,,,,
release,b8b48fb,ulc,route_extracted,0.000,0.000,0.009,,0,,,
release,b8b48fb,ulc,eco,0.031,0.000,0.012,,0,,,
release,b8b48fb,ulc,final,0.031,0.000,0.012,,0,,,
release,b8b48fb,ulc,signoff,0.031,0.000,0.012,,0,,553247,25333
v1.1_layout,39d8b54,ulc_lane,final,0.040,0.000,0.012,,0,,,
v1.1_layout,39d8b54,ulc_lane,signoff,0.035,0.000,0.012,,0,,52624,21556
v1.1_layout,39d8b54,ulc,synth,,,,,,,,25270
v1.1_layout,39d8b54,ulc,place,0.015,0.000,0.030,,,5408,553247,33739
v1.1_layout,39d8b54,ulc,cts,0.003,0.000,0.014,,,,,
v1.1_layout,39d8b54,ulc,route_extracted,-0.012,-0.022,0.015,,0,,,
v1.1_layout,39d8b54,ulc,eco,0.025,0.000,0.012,,0,,,
v1.1_layout,39d8b54,ulc,final,0.025,0.000,0.012,,0,,,
v1.1_layout,39d8b54,ulc,signoff,0.025,0.000,0.012,,0,,553247,25262
release_1_1,39d8b54,ulc_lane,synth,,,,,,,,21574
release_1_1,39d8b54,ulc_lane,signoff,0.035,0.000,0.012,,0,,52624,21556
release_1_1,39d8b54,ulc,synth,,,,,,,,25270
release_1_1,39d8b54,ulc,signoff,0.025,0.000,0.012,,0,,553247,25262
eco_working_1_2,46e7ff6,ulc_lane,signoff,0.035,0.000,0.012,,0,,52624,21556
eco_working_1_2,46e7ff6,ulc_eco,synth,,,,,,,,25214
eco_working_1_2,46e7ff6,ulc,eco,0.025,0.000,0.012,,0,,,
eco_working_1_2,46e7ff6,ulc_eco,signoff,0.025,0.000,0.012,,0,6192.48,553247,25206
release_1_3,fa85b40,ulc_lane,synth,,,,,,,,21956
release_1_3,fa85b40,ulc_lane,signoff,0.029,0.000,0.010,,0,4288.6,52624,21938
release_1_3,fa85b40,ulc,synth,,,,,,,,26102
release_1_3,fa85b40,ulc,final,0.011,0.000,0.012,,0,,,
release_1_3,fa85b40,ulc,signoff,0.011,0.000,0.012,,0,6091.12,553247,26094
release_1_4,1a17655,ulc_lane,synth,,,,,,,,22725
release_1_4,1a17655,ulc_lane,signoff,0.020,0.000,0.013,,0,4333.1,52624,22707
release_1_4,1a17655,ulc,synth,,,,,,,,26090
release_1_4,1a17655,ulc,final,0.027,0.000,0.012,,0,,,
release_1_4,1a17655,ulc,signoff,0.029,0.000,0.012,,0,6095.48,553247,26082
release_1_5,ef91189,ulc_lane,synth,,,,,,,,23663
release_1_5,ef91189,ulc_lane,signoff,0.046,0.000,0.009,,0,4530.47,52624,23645
release_1_5,ef91189,ulc,synth,,,,,,,,26697
release_1_5,ef91189,ulc,final,0.024,0.000,0.012,,0,,,
release_1_5,ef91189,ulc,signoff,0.024,0.000,0.012,,0,6428.76,553247,26689
release_1_6,47d9dd2,ulc_lane,synth,,,,,,,,23707
release_1_6,47d9dd2,ulc_lane,signoff,0.041,0.000,0.010,,0,4548.22,52624,23689
release_1_6,47d9dd2,ulc,synth,,,,,,,,28127
release_1_6,47d9dd2,ulc,final,0.018,0.000,0.013,,0,,,
release_1_6,47d9dd2,ulc,signoff,0.016,0.000,0.013,,0,6741.0,553247,28119
release_1_7,5e2e3d6,ulc,synth,,,,,,,,29790
release_1_7,5e2e3d6,ulc,final,0.033,0.000,0.013,,0,,,
