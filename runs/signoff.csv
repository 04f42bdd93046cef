name,figure,value
kangaroo_bre,bench_fill_change_one_cycles,790
kangaroo_bre,bench_fill_change_table_cycles,917
kangaroo_bre,bench_line_cycles,638
kangaroo_bre,bench_startup_first_line_cycles,789
kangaroo_bre,bench_startup_line_cycles,640
kangaroo_bre,cell_area_um2,1.30781e+06
kangaroo_bre,core_area_um2,3.62149e+06
kangaroo_bre,die_area_um2,3.6542e+06
kangaroo_bre,excepted_endpoints,7894
kangaroo_bre,exceptions,15
kangaroo_bre,hold_slack_ns,0.088325
kangaroo_bre,max_delays_ns,8.333
kangaroo_bre,period_ns,8.333
kangaroo_bre,power_mw,51.3115
kangaroo_bre,setup_slack_ns,0.784887
kangaroo_bre,synth_cells,46029
kangaroo_bre,timed_endpoints,64173
kangaroo_bre,wire_length_um,3.964e+06
kangaroo_bre_133,bench_fill_change_one_cycles,790
kangaroo_bre_133,bench_fill_change_table_cycles,917
kangaroo_bre_133,bench_line_cycles,638
kangaroo_bre_133,bench_startup_first_line_cycles,789
kangaroo_bre_133,bench_startup_line_cycles,640
kangaroo_bre_133,cell_area_um2,1.31828e+06
kangaroo_bre_133,core_area_um2,3.62149e+06
kangaroo_bre_133,die_area_um2,3.6542e+06
kangaroo_bre_133,excepted_endpoints,7894
kangaroo_bre_133,exceptions,15
kangaroo_bre_133,hold_slack_ns,0.083378
kangaroo_bre_133,max_delays_ns,7.5
kangaroo_bre_133,period_ns,7.5
kangaroo_bre_133,power_mw,57.8121
kangaroo_bre_133,setup_slack_ns,0.176083
kangaroo_bre_133,synth_cells,47761
kangaroo_bre_133,timed_endpoints,64173
kangaroo_bre_133,wire_length_um,3.89884e+06
kangaroo_bre_320,bench_fill_change_one_cycles,790
kangaroo_bre_320,bench_fill_change_table_cycles,1109
kangaroo_bre_320,bench_line_cycles,638
kangaroo_bre_320,bench_startup_first_line_cycles,789
kangaroo_bre_320,bench_startup_line_cycles,640
kangaroo_bre_320,cell_area_um2,1.6465e+06
kangaroo_bre_320,core_area_um2,4.24708e+06
kangaroo_bre_320,die_area_um2,4.2825e+06
kangaroo_bre_320,excepted_endpoints,13350
kangaroo_bre_320,exceptions,15
kangaroo_bre_320,hold_slack_ns,0.080112
kangaroo_bre_320,max_delays_ns,8.333
kangaroo_bre_320,period_ns,8.333
kangaroo_bre_320,power_mw,59.8894
kangaroo_bre_320,setup_slack_ns,0.141279
kangaroo_bre_320,synth_cells,55994
kangaroo_bre_320,timed_endpoints,83593
kangaroo_bre_320,wire_length_um,5.2398e+06
kangaroo_bre_eco,bench_fill_change_one_cycles,790
kangaroo_bre_eco,bench_fill_change_table_cycles,917
kangaroo_bre_eco,bench_line_cycles,638
kangaroo_bre_eco,bench_startup_first_line_cycles,789
kangaroo_bre_eco,bench_startup_line_cycles,640
kangaroo_bre_eco,cell_area_um2,1.31041e+06
kangaroo_bre_eco,core_area_um2,3.62149e+06
kangaroo_bre_eco,die_area_um2,3.6542e+06
kangaroo_bre_eco,excepted_endpoints,7894
kangaroo_bre_eco,exceptions,15
kangaroo_bre_eco,hold_slack_ns,0.048469
kangaroo_bre_eco,max_delays_ns,8.333
kangaroo_bre_eco,period_ns,8.333
kangaroo_bre_eco,power_mw,52.1553
kangaroo_bre_eco,setup_slack_ns,0.361474
kangaroo_bre_eco,synth_cells,46029
kangaroo_bre_eco,timed_endpoints,64173
kangaroo_bre_eco,wire_length_um,3.9709e+06
kangaroo_bre_rev1,bench_fill_change_one_cycles,790
kangaroo_bre_rev1,bench_fill_change_table_cycles,917
kangaroo_bre_rev1,bench_line_cycles,638
kangaroo_bre_rev1,bench_startup_first_line_cycles,789
kangaroo_bre_rev1,bench_startup_line_cycles,640
kangaroo_bre_rev1,cell_area_um2,1.327e+06
kangaroo_bre_rev1,core_area_um2,3.62149e+06
kangaroo_bre_rev1,die_area_um2,3.6542e+06
kangaroo_bre_rev1,excepted_endpoints,8554
kangaroo_bre_rev1,exceptions,15
kangaroo_bre_rev1,hold_slack_ns,0.0484
kangaroo_bre_rev1,max_delays_ns,8.333
kangaroo_bre_rev1,period_ns,8.333
kangaroo_bre_rev1,power_mw,52.164
kangaroo_bre_rev1,setup_slack_ns,0.364626
kangaroo_bre_rev1,synth_cells,46832
kangaroo_bre_rev1,timed_endpoints,64173
kangaroo_bre_rev1,wire_length_um,3.99411e+06
