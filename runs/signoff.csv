name,figure,value
kamchatka_lane,bench_pixels_per_kcycle,995
kamchatka_lane,cell_area_um2,232220
kamchatka_lane,core_area_um2,404838
kamchatka_lane,die_area_um2,416033
kamchatka_lane,excepted_endpoints,0
kamchatka_lane,exceptions,4
kamchatka_lane,hold_slack_ns,0.079263
kamchatka_lane,period_ns,10
kamchatka_lane,power_mw,12.2759
kamchatka_lane,setup_slack_ns,1.77594
kamchatka_lane,synth_cells,12226
kamchatka_lane,timed_endpoints,7466
kamchatka_lane,wire_length_um,527149
