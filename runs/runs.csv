run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
ulc_lane_place,284effe-dirty,ulc_lane,synth,,,,,,26900,24112
ulc_lane_place,284effe-dirty,ulc_lane,place,0.017,0.000,0.015,0,,52624,27034
keep_choice,5df5750,ulc,synth,,,,,,4873.8,32673
keep_choice,5df5750,ulc,synth,,,,,,4395.3,29309
ulc_place,3c34100-dirty,ulc,synth,,,,,,4098,26010
ulc_place,3c34100-dirty,ulc,place,-0.047,-0.579,0.040,,,553247,34930
ulc_lane_route,cbe795b-dirty,ulc_lane,place,-0.106,-2.616,0.015,,,27940,24439
ulc_lane_route,cbe795b-dirty,ulc_lane,cts,0.001,0.000,0.015,,,28271,27434
ulc_lane_route,cbe795b-dirty,ulc_lane,global_route,-0.025,,0.000,0,,,
ulc_lane_route,cbe795b-dirty,ulc_lane,route,0.015,0.000,0.015,0,20,28326,27870
ulc_lane_route,cbe795b-dirty,ulc_lane,final,0.042,0.000,0.013,,20,28326,27870
ulc_lane_route,cbe795b-dirty,ulc_lane,signoff,0.049,0.000,0.012,,12,,
