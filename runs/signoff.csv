name,figure,value
kangaroo_bre,bench_line_cycles,638
kangaroo_bre,bench_startup_first_line_cycles,789
kangaroo_bre,bench_startup_line_cycles,640
kangaroo_bre,cell_area_um2,1.28821e+06
kangaroo_bre,core_area_um2,3.62149e+06
kangaroo_bre,die_area_um2,3.6542e+06
kangaroo_bre,excepted_endpoints,7520
kangaroo_bre,exceptions,17
kangaroo_bre,hold_slack_ns,0.040109
kangaroo_bre,max_delays_ns,8.333
kangaroo_bre,period_ns,8.333
kangaroo_bre,power_mw,52.9297
kangaroo_bre,setup_slack_ns,0.79866
kangaroo_bre,synth_cells,47239
kangaroo_bre,timed_endpoints,62625
kangaroo_bre,wire_length_um,3.75882e+06
kangaroo_bre_eco,bench_line_cycles,638
kangaroo_bre_eco,bench_startup_first_line_cycles,789
kangaroo_bre_eco,bench_startup_line_cycles,640
kangaroo_bre_eco,cell_area_um2,1.29023e+06
kangaroo_bre_eco,core_area_um2,3.62149e+06
kangaroo_bre_eco,die_area_um2,3.6542e+06
kangaroo_bre_eco,excepted_endpoints,7520
kangaroo_bre_eco,exceptions,17
kangaroo_bre_eco,hold_slack_ns,0.039611
kangaroo_bre_eco,max_delays_ns,8.333
kangaroo_bre_eco,period_ns,8.333
kangaroo_bre_eco,power_mw,53.7662
kangaroo_bre_eco,setup_slack_ns,0.548691
kangaroo_bre_eco,synth_cells,47239
kangaroo_bre_eco,timed_endpoints,62625
kangaroo_bre_eco,wire_length_um,3.76442e+06
