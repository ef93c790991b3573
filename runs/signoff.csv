name,figure,value
jd_lane,cell_area_um2,9265.93
jd_lane,core_area_um2,17767.5
jd_lane,die_area_um2,18114.9
jd_lane,excepted_endpoints,1166
jd_lane,exceptions,6
jd_lane,hold_slack_ns,-0.032817
jd_lane,period_ns,1.1111
jd_lane,power_mw,34.5744
jd_lane,setup_slack_ns,-0.016443
jd_lane,synth_cells,51236
jd_lane,timed_endpoints,31560
jd_lane,wire_length_um,511356
