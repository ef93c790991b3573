name,figure,value
jd_lane,cell_area_um2,8662.47
jd_lane,core_area_um2,17721.3
jd_lane,die_area_um2,18068
jd_lane,excepted_endpoints,1159
jd_lane,exceptions,6
jd_lane,hold_slack_ns,0.005082
jd_lane,period_ns,1.1111
jd_lane,power_mw,33.7653
jd_lane,setup_slack_ns,0.001685
jd_lane,synth_cells,51123
jd_lane,timed_endpoints,31532
jd_lane,wire_length_um,353831
jd_lane_eco,cell_area_um2,8703.78
jd_lane_eco,core_area_um2,17721.3
jd_lane_eco,die_area_um2,18068
jd_lane_eco,eco_changed_share,0.0107975
jd_lane_eco,excepted_endpoints,1159
jd_lane_eco,exceptions,6
jd_lane_eco,hold_slack_ns,0.005024
jd_lane_eco,period_ns,1.1111
jd_lane_eco,power_mw,33.8188
jd_lane_eco,setup_slack_ns,0.001802
jd_lane_eco,synth_cells,51123
jd_lane_eco,timed_endpoints,31532
jd_lane_eco,wire_length_um,354294
jd_top,bench_field_cycles,1591
jd_top,bench_mixed_slot_cycles,50725
jd_top,cell_area_um2,7105.53
jd_top,core_area_um2,151838
jd_top,die_area_um2,153600
jd_top,excepted_endpoints,2038
jd_top,exceptions,12
jd_top,hold_slack_ns,0.005053
jd_top,max_delays_ns,1.1111
jd_top,period_ns,1.1111
jd_top,power_mw,193.177
jd_top,setup_slack_ns,0.012127
jd_top,synth_cells,28270
jd_top,timed_endpoints,38668
jd_top,wire_length_um,656957
