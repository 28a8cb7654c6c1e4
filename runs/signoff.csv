name,figure,value
ulc,bench_du_re_per_kcycle,1000
ulc,cell_area_um2,6740.96
ulc,core_area_um2,551990
ulc,die_area_um2,553247
ulc,die_aspect,5
ulc,excepted_endpoints,462
ulc,exceptions,14
ulc,hold_slack_ns,0.013087
ulc,max_delays_ns,11
ulc,period_ns,1
ulc,power_mw,658.963
ulc,setup_slack_ns,0.015686
ulc,synth_cells,28119
ulc,timed_endpoints,32536
ulc,wire_length_um,880118
ulc_eco,bench_du_re_per_kcycle,1000
ulc_eco,cell_area_um2,6192.48
ulc_eco,core_area_um2,551990
ulc_eco,die_area_um2,553247
ulc_eco,die_aspect,5
ulc_eco,excepted_endpoints,462
ulc_eco,exceptions,14
ulc_eco,hold_slack_ns,0.012027
ulc_eco,max_delays_ns,11
ulc_eco,period_ns,1
ulc_eco,power_mw,655.071
ulc_eco,setup_slack_ns,0.024665
ulc_eco,synth_cells,25206
ulc_eco,timed_endpoints,31242
ulc_eco,wire_length_um,871458
ulc_lane,bench_du_re_per_kcycle,1000
ulc_lane,cell_area_um2,4548.22
ulc_lane,core_area_um2,52612.7
ulc_lane,die_area_um2,52623.9
ulc_lane,excepted_endpoints,0
ulc_lane,exceptions,4
ulc_lane,hold_slack_ns,0.010214
ulc_lane,period_ns,1
ulc_lane,power_mw,79.8464
ulc_lane,setup_slack_ns,0.041138
ulc_lane,synth_cells,23689
ulc_lane,timed_endpoints,27256
ulc_lane,wire_length_um,447772
