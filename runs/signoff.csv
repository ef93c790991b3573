name,figure,value
jd_lane,cell_area_um2,8664.86
jd_lane,core_area_um2,17721.3
jd_lane,die_area_um2,18068
jd_lane,excepted_endpoints,1159
jd_lane,exceptions,6
jd_lane,hold_slack_ns,0.001048
jd_lane,period_ns,1.1111
jd_lane,power_mw,33.7057
jd_lane,setup_slack_ns,0.007652
jd_lane,synth_cells,51123
jd_lane,timed_endpoints,31532
jd_lane,wire_length_um,353991
jd_lane_eco,cell_area_um2,8705.06
jd_lane_eco,core_area_um2,17721.3
jd_lane_eco,die_area_um2,18068
jd_lane_eco,eco_changed_share,0.00917395
jd_lane_eco,excepted_endpoints,1159
jd_lane_eco,exceptions,6
jd_lane_eco,hold_slack_ns,0.004898
jd_lane_eco,period_ns,1.1111
jd_lane_eco,power_mw,33.7467
jd_lane_eco,setup_slack_ns,0.002603
jd_lane_eco,synth_cells,51123
jd_lane_eco,timed_endpoints,31532
jd_lane_eco,wire_length_um,354177
jd_top,bench_field_cycles,1591
jd_top,bench_mixed_slot_cycles,50725
jd_top,cell_area_um2,7034.47
jd_top,core_area_um2,151838
jd_top,die_area_um2,153600
jd_top,excepted_endpoints,2038
jd_top,exceptions,12
jd_top,hold_slack_ns,0.004876
jd_top,max_delays_ns,1.1111
jd_top,period_ns,1.1111
jd_top,power_mw,192.098
jd_top,setup_slack_ns,0.017708
jd_top,synth_cells,28190
jd_top,timed_endpoints,38670
jd_top,wire_length_um,659868
