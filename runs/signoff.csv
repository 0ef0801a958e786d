name,figure,value
wte,bench_all_layers_pixels_per_kcycle,750
wte,bench_layers,4
wte,bench_one_layer_pixels_per_kcycle,1000
wte,bench_rate_3to1_pixels_per_kcycle,636
wte,bench_rate_4to1_pixels_per_kcycle,472
wte,cell_area_um2,16076.7
wte,core_area_um2,38916.7
wte,die_area_um2,40674.7
wte,excepted_endpoints,174
wte,exceptions,9
wte,fetch_limited_rate,3000
wte,hold_slack_ns,0.008203
wte,max_delays_ns,0.941
wte,period_ns,0.941
wte,power_mw,43.0257
wte,setup_slack_ns,0.023383
wte,synth_cells,103986
wte,timed_endpoints,90531
wte,wire_length_um,574056
wte_eco,bench_all_layers_pixels_per_kcycle,750
wte_eco,bench_layers,4
wte_eco,bench_one_layer_pixels_per_kcycle,1000
wte_eco,bench_rate_3to1_pixels_per_kcycle,636
wte_eco,bench_rate_4to1_pixels_per_kcycle,472
wte_eco,cell_area_um2,16076.7
wte_eco,core_area_um2,38916.7
wte_eco,die_area_um2,40674.7
wte_eco,excepted_endpoints,174
wte_eco,exceptions,9
wte_eco,fetch_limited_rate,3000
wte_eco,hold_slack_ns,0.012665
wte_eco,max_delays_ns,0.941
wte_eco,period_ns,0.941
wte_eco,power_mw,42.3051
wte_eco,setup_slack_ns,0.004607
wte_eco,synth_cells,103986
wte_eco,timed_endpoints,90531
wte_eco,wire_length_um,574056
