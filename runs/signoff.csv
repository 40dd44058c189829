name,figure,value
kamchatka,bench_pixels_per_kcycle,995
kamchatka,cell_area_um2,729607
kamchatka,core_area_um2,6.36711e+06
kamchatka,die_area_um2,6.45349e+06
kamchatka,excepted_endpoints,0
kamchatka,exceptions,4
kamchatka,hold_slack_ns,0.08705
kamchatka,period_ns,10
kamchatka,power_mw,62.1073
kamchatka,setup_slack_ns,0.98274
kamchatka,synth_cells,22312
kamchatka,timed_endpoints,34602
kamchatka,wire_length_um,3.64114e+06
kamchatka_lane,bench_pixels_per_kcycle,995
kamchatka_lane,cell_area_um2,233305
kamchatka_lane,core_area_um2,371488
kamchatka_lane,die_area_um2,382214
kamchatka_lane,excepted_endpoints,0
kamchatka_lane,exceptions,4
kamchatka_lane,hold_slack_ns,0.07585
kamchatka_lane,period_ns,10
kamchatka_lane,power_mw,7.80024
kamchatka_lane,setup_slack_ns,0.763773
kamchatka_lane,synth_cells,12258
kamchatka_lane,timed_endpoints,7552
kamchatka_lane,wire_length_um,547228
