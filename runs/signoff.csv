name,figure,value
kangaroo_bre,bench_fill_change_one_cycles,790
kangaroo_bre,bench_fill_change_table_cycles,917
kangaroo_bre,bench_line_cycles,638
kangaroo_bre,bench_startup_first_line_cycles,789
kangaroo_bre,bench_startup_line_cycles,640
kangaroo_bre,cell_area_um2,1.27963e+06
kangaroo_bre,core_area_um2,3.62149e+06
kangaroo_bre,die_area_um2,3.6542e+06
kangaroo_bre,excepted_endpoints,7520
kangaroo_bre,exceptions,17
kangaroo_bre,hold_slack_ns,0.104319
kangaroo_bre,max_delays_ns,8.333
kangaroo_bre,period_ns,8.333
kangaroo_bre,power_mw,51.6521
kangaroo_bre,setup_slack_ns,0.726376
kangaroo_bre,synth_cells,44960
kangaroo_bre,timed_endpoints,62639
kangaroo_bre,wire_length_um,3.93989e+06
kangaroo_bre_133,bench_fill_change_one_cycles,790
kangaroo_bre_133,bench_fill_change_table_cycles,917
kangaroo_bre_133,bench_line_cycles,638
kangaroo_bre_133,bench_startup_first_line_cycles,789
kangaroo_bre_133,bench_startup_line_cycles,640
kangaroo_bre_133,cell_area_um2,1.29122e+06
kangaroo_bre_133,core_area_um2,3.62149e+06
kangaroo_bre_133,die_area_um2,3.6542e+06
kangaroo_bre_133,excepted_endpoints,7520
kangaroo_bre_133,exceptions,17
kangaroo_bre_133,hold_slack_ns,0.084469
kangaroo_bre_133,max_delays_ns,7.5
kangaroo_bre_133,period_ns,7.5
kangaroo_bre_133,power_mw,58.223
kangaroo_bre_133,setup_slack_ns,0.205331
kangaroo_bre_133,synth_cells,46541
kangaroo_bre_133,timed_endpoints,62639
kangaroo_bre_133,wire_length_um,3.89855e+06
kangaroo_bre_320,bench_fill_change_one_cycles,790
kangaroo_bre_320,bench_fill_change_table_cycles,1109
kangaroo_bre_320,bench_line_cycles,638
kangaroo_bre_320,bench_startup_first_line_cycles,789
kangaroo_bre_320,bench_startup_line_cycles,640
kangaroo_bre_320,cell_area_um2,1.61025e+06
kangaroo_bre_320,core_area_um2,4.24708e+06
kangaroo_bre_320,die_area_um2,4.2825e+06
kangaroo_bre_320,excepted_endpoints,12978
kangaroo_bre_320,exceptions,17
kangaroo_bre_320,hold_slack_ns,0.084853
kangaroo_bre_320,max_delays_ns,8.333
kangaroo_bre_320,period_ns,8.333
kangaroo_bre_320,power_mw,59.3038
kangaroo_bre_320,setup_slack_ns,0.538317
kangaroo_bre_320,synth_cells,54226
kangaroo_bre_320,timed_endpoints,82052
kangaroo_bre_320,wire_length_um,4.9908e+06
kangaroo_bre_eco,bench_fill_change_one_cycles,790
kangaroo_bre_eco,bench_fill_change_table_cycles,917
kangaroo_bre_eco,bench_line_cycles,638
kangaroo_bre_eco,bench_startup_first_line_cycles,789
kangaroo_bre_eco,bench_startup_line_cycles,640
kangaroo_bre_eco,cell_area_um2,1.28269e+06
kangaroo_bre_eco,core_area_um2,3.62149e+06
kangaroo_bre_eco,die_area_um2,3.6542e+06
kangaroo_bre_eco,excepted_endpoints,7520
kangaroo_bre_eco,exceptions,17
kangaroo_bre_eco,hold_slack_ns,0.042903
kangaroo_bre_eco,max_delays_ns,8.333
kangaroo_bre_eco,period_ns,8.333
kangaroo_bre_eco,power_mw,52.5118
kangaroo_bre_eco,setup_slack_ns,0.444423
kangaroo_bre_eco,synth_cells,44960
kangaroo_bre_eco,timed_endpoints,62639
kangaroo_bre_eco,wire_length_um,3.94755e+06
kangaroo_bre_rev1,bench_fill_change_one_cycles,790
kangaroo_bre_rev1,bench_fill_change_table_cycles,917
kangaroo_bre_rev1,bench_line_cycles,638
kangaroo_bre_rev1,bench_startup_first_line_cycles,789
kangaroo_bre_rev1,bench_startup_line_cycles,640
kangaroo_bre_rev1,cell_area_um2,1.29914e+06
kangaroo_bre_rev1,core_area_um2,3.62149e+06
kangaroo_bre_rev1,die_area_um2,3.6542e+06
kangaroo_bre_rev1,excepted_endpoints,8180
kangaroo_bre_rev1,exceptions,17
kangaroo_bre_rev1,hold_slack_ns,0.042684
kangaroo_bre_rev1,max_delays_ns,8.333
kangaroo_bre_rev1,period_ns,8.333
kangaroo_bre_rev1,power_mw,52.5214
kangaroo_bre_rev1,setup_slack_ns,0.443312
kangaroo_bre_rev1,synth_cells,45720
kangaroo_bre_rev1,timed_endpoints,62639
kangaroo_bre_rev1,wire_length_um,3.97025e+06
