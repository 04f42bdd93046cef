name,figure,value
kangaroo_bre,bench_line_cycles,639
kangaroo_bre,cell_area_um2,951713
kangaroo_bre,core_area_um2,3.06269e+06
kangaroo_bre,die_area_um2,3.09278e+06
kangaroo_bre,excepted_endpoints,7558
kangaroo_bre,exceptions,17
kangaroo_bre,hold_slack_ns,0.034064
kangaroo_bre,max_delays_ns,8.333
kangaroo_bre,period_ns,8.333
kangaroo_bre,power_mw,48.8946
kangaroo_bre,setup_slack_ns,0.613749
kangaroo_bre,synth_cells,38896
kangaroo_bre,timed_endpoints,46278
kangaroo_bre,wire_length_um,2.93036e+06
