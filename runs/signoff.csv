name,figure,value
kangaroo_bre,bench_line_cycles,638
kangaroo_bre,bench_startup_line_cycles,1044
kangaroo_bre,cell_area_um2,1.27246e+06
kangaroo_bre,core_area_um2,3.62149e+06
kangaroo_bre,die_area_um2,3.6542e+06
kangaroo_bre,excepted_endpoints,7516
kangaroo_bre,exceptions,17
kangaroo_bre,hold_slack_ns,0.060753
kangaroo_bre,max_delays_ns,8.333
kangaroo_bre,period_ns,8.333
kangaroo_bre,power_mw,56.646
kangaroo_bre,setup_slack_ns,0.667328
kangaroo_bre,synth_cells,46590
kangaroo_bre,timed_endpoints,62101
kangaroo_bre,wire_length_um,3.81825e+06
kangaroo_bre_eco,bench_line_cycles,638
kangaroo_bre_eco,bench_startup_line_cycles,1044
kangaroo_bre_eco,cell_area_um2,1.27506e+06
kangaroo_bre_eco,core_area_um2,3.62149e+06
kangaroo_bre_eco,die_area_um2,3.6542e+06
kangaroo_bre_eco,excepted_endpoints,7516
kangaroo_bre_eco,exceptions,17
kangaroo_bre_eco,hold_slack_ns,0.043224
kangaroo_bre_eco,max_delays_ns,8.333
kangaroo_bre_eco,period_ns,8.333
kangaroo_bre_eco,power_mw,57.6115
kangaroo_bre_eco,setup_slack_ns,0.603466
kangaroo_bre_eco,synth_cells,46590
kangaroo_bre_eco,timed_endpoints,62101
kangaroo_bre_eco,wire_length_um,3.82477e+06
