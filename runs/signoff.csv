name,figure,value
kamchatka,bench_memory_test_cycles,20490
kamchatka,bench_pixels_per_kcycle,995
kamchatka,cell_area_um2,769939
kamchatka,core_area_um2,6.36711e+06
kamchatka,die_area_um2,6.45349e+06
kamchatka,excepted_endpoints,0
kamchatka,exceptions,3
kamchatka,hold_slack_ns,0.059301
kamchatka,period_ns,10
kamchatka,power_mw,61.9012
kamchatka,setup_slack_ns,0.906837
kamchatka,synth_cells,24802
kamchatka,timed_endpoints,42545
kamchatka,wire_length_um,3.80455e+06
kamchatka_lane,bench_memory_test_cycles,20490
kamchatka_lane,bench_pixels_per_kcycle,995
kamchatka_lane,cell_area_um2,236431
kamchatka_lane,core_area_um2,371488
kamchatka_lane,die_area_um2,382214
kamchatka_lane,excepted_endpoints,0
kamchatka_lane,exceptions,3
kamchatka_lane,hold_slack_ns,0.098605
kamchatka_lane,period_ns,10
kamchatka_lane,power_mw,7.86785
kamchatka_lane,setup_slack_ns,0.42272
kamchatka_lane,synth_cells,12258
kamchatka_lane,timed_endpoints,9458
kamchatka_lane,wire_length_um,550638
