run,netlist,stage reached,setup WNS (ns),TNS (ns),hold (ns),overflow (tracks),DRC count,cell area (um2),utilization (%),static drop (%),record
p01,2fc7b03 FILL_LEVELS 256,detailed placement,0.330,0.000,0.099,1073,not routed,,54.7,1.51,p01_first_placement.rst
p02,2fc7b03 FILL_LEVELS 256,detailed placement,0.520,0.000,0.098,8,not routed,1069607,54.6,1.48,p01_first_placement.rst
p03,2fc7b03 FILL_LEVELS 256,detailed placement,-3.478,-4444.974,0.099,45,not routed,1078169,54.9,1.03,p03_timing_driven.rst
p04,2fc7b03 FILL_LEVELS 256,detailed placement,0.498,0.000,0.097,5,not routed,1069600,54.6,4.63,p04_grid_pitch.rst
p05,2fc7b03 FILL_LEVELS 256,detailed placement,0.540,0.000,0.097,21,not routed,1071383,54.7,12.83,p04_grid_pitch.rst
p06,2fc7b03 FILL_LEVELS 256,detailed placement,0.403,0.000,0.098,7,not routed,1070962,54.7,1.39,p06_pin_spread.rst
p07,dcbe973 FILL_LEVELS 128,detailed placement,0.769,0.000,0.097,20,not routed,911418,54.6,1.40,p07_fill_levels_128.rst
p08,3917327 FILL_LEVELS 128,detailed placement,0.750,0.000,0.096,9,not routed,906545,53.9,1.41,p08_synthesis_aim.rst
r01,dcbe973 FILL_LEVELS 128,detailed route and GDS,0.653,0.000,0.010,26,0,956191,56.1,,r01_first_route.rst
r02,dfbfff0 FILL_LEVELS 128,detailed route and GDS,0.707,0.000,0.021,15,0,947721,56.1,,r02_hold_after_route.rst
r03,3917327 FILL_LEVELS 128,detailed route and GDS,0.745,0.000,0.062,14,0,948514,55.3,,r03_untimed_global_route.rst
r04,276f510 FILL_LEVELS 128,detailed route and GDS,0.666,0.000,0.075,6,0,950927,55.3,,r04_corner_keepouts.rst
f01,276f510 FILL_LEVELS 128,whole sign-off (stopped in DRC),0.718,0.000,0.084,3,0,948938,55.3,0.08,f01_first_full_signoff.rst
f02,462aec1 FILL_LEVELS 128,whole sign-off,0.614,0.000,0.034,0,0,951713,55.4,0.07,f02_full_signoff.rst
f03,462aec1 FILL_LEVELS 128,whole sign-off with --record (SIGNOFF PASS),0.614,0.000,0.034,0,0,951713,55.4,0.07,f02_full_signoff.rst
p09,912f64e FILL_LEVELS 128,detailed placement (global route after repair overflowed by 1 track),0.722,0.000,0.106,17,not routed,,54.0,1.53,r05_span_queue_outline.rst
r05,912f64e FILL_LEVELS 128,detailed route and extraction,0.545,0.000,0.074,0,0,1055157,55.7,0.78,r05_span_queue_outline.rst
r06,ab542ce FILL_LEVELS 128,detailed route and extraction,0.667,0.000,0.061,0,0,1272462,55.7,0.98,r06_queue_256.rst
f04,ab542ce FILL_LEVELS 128,whole sign-off (make signoff),0.667,0.000,0.061,0,0,1272462,55.7,0.07,f04_f05_signoff.rst
f05,ab542ce FILL_LEVELS 128,whole sign-off with --record (SIGNOFF PASS),0.667,0.000,0.061,0,0,1272462,55.7,0.06,f04_f05_signoff.rst
f06,ab542ce FILL_LEVELS 128,whole sign-off with the outline goal (SIGNOFF PASS),0.667,0.000,0.061,0,0,1272462,55.7,0.06,f06_closure.rst
e01,ab542ce FILL_LEVELS 128,kit-update ECO on the f06 layout (partial sign-off),0.603,0.000,0.043,,0,1275057,55.7,,e01_kit_update_eco.rst
f07,ab542ce FILL_LEVELS 128,whole sign-off of both databases with --record (SIGNOFF PASS twice),0.667 / 0.603,0.000,0.061 / 0.043,0,0,1272462 / 1275057,55.7,0.06 / 0.07,f07_both_signoff.rst
f08,ab542ce FILL_LEVELS 128,release run of both databases (make release; SIGNOFF PASS twice at the release bars),0.667 / 0.603,0.000,0.061 / 0.043,0,0,1272462 / 1275057,55.7,0.06 / 0.07,f08_release.rst
f09,adc214a FILL_LEVELS 128,rebuild of both databases for release 1.1 in the frozen outline (whole sign-off in the project folder; record renewed),0.799 / 0.549,0.000,0.040 / 0.040,0,0,1288211 / 1290220,56.1 / 56.2,0.07 / 0.07,f09_release_1_1_rebuild.rst
f10,adc214a FILL_LEVELS 128,release run of both databases for release 1.1 (make release; SIGNOFF PASS twice at the release bars),0.799 / 0.549,0.000,0.040 / 0.040,0,0,1288211 / 1290220,56.1 / 56.2,0.07 / 0.07,f10_release_1_1.rst
e02,adc214a FILL_LEVELS 128,kit-update ECO with its timer's parasitics mended (sign-off slack check only),0.551,0.000,0.043,,0,1290265,56.2,,e02_eco_hold_offset.rst
g01,b6abde3 FILL_LEVELS 128 (133 MHz grade),global route (placed WNS -0.192 ns),-0.019,-0.090,-0.141,3,,1282373,55.9,1.23,g01_g09_speed_grade_trials.rst
g02,b6abde3 FILL_LEVELS 128 (133 MHz grade),routed with 1 track of overflow (sign-off slack check: 0.043 / 0.051 ns),0.068,0.000,0.084,1,0,1290436,56.2,,g01_g09_speed_grade_trials.rst
g03,b6abde3 FILL_LEVELS 128 (133 MHz grade),routed with 1 track of overflow (sign-off slack check: 0.205 / 0.046 ns),0.225,0.000,0.086,1,0,1288104,56.1,,g01_g09_speed_grade_trials.rst
g04,b6abde3 FILL_LEVELS 128 (133 MHz grade),global route (taken back),-0.101,-0.150,-0.063,10,,1287065,56.1,,g01_g09_speed_grade_trials.rst
g05,b6abde3 FILL_LEVELS 128 (133 MHz grade),global route (taken back),0.188,0.000,-0.131,1,,1283367,56.0,,g01_g09_speed_grade_trials.rst
g06,b6abde3 FILL_LEVELS 128 (133 MHz grade),global route (taken back),0.155,0.000,-0.172,13,,1288242,56.1,,g01_g09_speed_grade_trials.rst
g07,b6abde3 FILL_LEVELS 128 (133 MHz grade),global route (taken back),0.185,0.000,-0.116,1,,1284298,56.0,,g01_g09_speed_grade_trials.rst
g08,b6abde3 FILL_LEVELS 128 (133 MHz grade),routed with 1 track of overflow (the layout of g03),0.225,0.000,0.086,1,0,1288104,56.1,,g01_g09_speed_grade_trials.rst
g09,b6abde3 FILL_LEVELS 128 (133 MHz grade),routed with 1 track of overflow; extraction as sign-off's (sign-off slack check: 0.205 / 0.084 ns),0.206,0.000,0.086,1,0,1291221,56.2,0.09,g01_g09_speed_grade_trials.rst
g10,b6abde3 FILL_LEVELS 128 (133 MHz grade),global route with the clock trunk on Metal4 and Metal5 (not kept),0.190,0.000,-0.172,3,,,,,f11_release_1_2_rebuild.rst
f11,b6abde3 FILL_LEVELS 128,rebuild of the 120 MHz databases and whole sign-off of all three with --record (SIGNOFF PASS frozen and ECO; OPEN for the 133 MHz grade on the locked bench's reset runs),0.726 / 0.444 / 0.205,0.000,0.104 / 0.043 / 0.084,0 / - / 1,0,1279600 / 1282700 / 1291221,55.9 / 56.0 / 56.2,0.08 / 0.09 / 0.09,f11_release_1_2_rebuild.rst
f12,b6abde3 FILL_LEVELS 128,release run of the three databases for release 1.2 (make release; SIGNOFF PASS frozen and ECO at the release bars; FAIL for the 133 MHz grade on the locked bench's reset runs alone),0.726 / 0.444 / 0.205,0.000,0.104 / 0.043 / 0.084,0 / - / 1,0,1279627 / 1282694 / 1291221,55.9 / 56.0 / 56.2,0.08 / 0.09 / 0.09,f12_release_1_2.rst
f13,b6abde3 FILL_LEVELS 128,release run of release 1.2.1 (make release; SIGNOFF PASS at the release bars for the frozen and ECO databases and the 133 MHz grade; layouts byte for byte those of f11 and f12),0.726 / 0.444 / 0.205,0.000,0.104 / 0.043 / 0.084,0 / - / 1,0,1279627 / 1282694 / 1291221,55.9 / 56.0 / 56.2,0.08 / 0.09 / 0.09,f13_release_1_2_1.rst
b02,8e1a920 FILL_LEVELS 128 and 320,four-state testbench on the RTL and on netlists at 8.333 and 7.5 ns (no layout; check-xprop passes and check-xprop-bad fails as it must),,,,,,,,,b02_xprop_races.rst
d01,8e1a920 FILL_LEVELS 320 (derivative),global route (after repair overflowed by 1 track at the fill table's west end),0.587,0.000,0.098,1,not routed,,54.8,1.29,d01_derivative_floorplan.rst
d02,8e1a920 FILL_LEVELS 320 (derivative),detailed placement (level table held to a box in the middle),-0.006,-0.006,0.103,14,not routed,,54.8,2.83,d01_derivative_floorplan.rst
d03,8e1a920 FILL_LEVELS 320 (derivative),scan stitching (stopped: a chain without a flop with a working reset),,,,,not routed,,,,d01_derivative_floorplan.rst
d04,8e1a920 FILL_LEVELS 320 (derivative),global route (fill table facing north),0.568,0.000,0.098,0,not routed,,54.8,1.45,d01_derivative_floorplan.rst
d05,8e1a920 FILL_LEVELS 320 (derivative),global route (level table held to the south-west pocket; dropped),-1.236,-7.852,-0.439,544,not routed,,,,d01_derivative_floorplan.rst
d06,8e1a920 FILL_LEVELS 320 (derivative),detailed route and GDS (sign-off's layout checks passed),0.531,0.000,0.084,0,0,,54.8,3.32,d01_derivative_floorplan.rst
d07,8e1a920 FILL_LEVELS 320 (derivative),detailed placement (smaller box of thinned stacks),0.595,0.000,0.098,1,not routed,,54.8,3.35,d01_derivative_floorplan.rst
d08,8e1a920 FILL_LEVELS 320 (derivative),detailed placement (TopMetal1 pitch 56.7 um),0.714,0.000,0.099,0,not routed,,54.8,1.40,d01_derivative_floorplan.rst
d09,8e1a920 FILL_LEVELS 320 (derivative),detailed route and GDS (settings of commit 7f280fd),0.530,0.000,0.087,0,0,,54.8,1.40,d01_derivative_floorplan.rst
d10,8e1a920 FILL_LEVELS 320 (derivative),whole sign-off of the d09 layout with --record (SIGNOFF PASS),0.538,0.000,0.085,0,0,1610251,57.3,0.09,d10_closure.rst
d11,8e1a920 FILL_LEVELS 320 (derivative),whole sign-off of the d09 layout at the release bars with the outline goals (SIGNOFF PASS),0.538,0.000,0.085,0,0,1610251,57.3,0.09,d10_closure.rst
f14,b6abde3 FILL_LEVELS 128 and 8e1a920 FILL_LEVELS 320,release run of release 1.3 (make release; SIGNOFF PASS at the release bars for the frozen and ECO databases and the 133 MHz grade and the 320-level derivative; layouts byte for byte those of f13 and d09),0.726 / 0.444 / 0.205 / 0.538,0.000,0.104 / 0.043 / 0.084 / 0.085,0 / - / 1 / 0,0,1279627 / 1282694 / 1291221 / 1610251,55.9 / 56.0 / 56.2 / 57.3,0.08 / 0.09 / 0.09 / 0.09,f14_release_1_3.rst
e03,cac80c0 FILL_LEVELS 128 with eco/rtl.patch (revision 1),functional ECO on the kit-update database and whole sign-off with --record (lock failed on a changed locked file; every other check passed),0.443,0.000,0.043,,0,1299136,56.4,0.09,e03_revision_1.rst
f15,b6abde3 FILL_LEVELS 128 and 8e1a920 FILL_LEVELS 320 and cac80c0 with eco/rtl.patch (revision 1),release run of release 1.4 (make release; SIGNOFF PASS at the release bars for the frozen and ECO databases and the 133 MHz grade and the 320-level derivative and revision 1; layouts byte for byte those of f14 and e03),0.726 / 0.444 / 0.205 / 0.538 / 0.443,0.000,0.104 / 0.043 / 0.084 / 0.085 / 0.043,0 / - / 1 / 0 / -,0,1279627 / 1282694 / 1291221 / 1610251 / 1299136,55.9 / 56.0 / 56.2 / 57.3 / 56.4,0.08 / 0.09 / 0.09 / 0.09 / 0.09,f15_release_1_4.rst
h01,ce7b9b8 FILL_LEVELS 128 and 320 (mended RTL),routed layouts of the mended RTL in the build folder (frozen / ECO / 133 MHz grade / derivative / revision 1; partial sign-off of the frozen layout),0.616 / 0.173 / 0.056 / 0.539 / 0.164,0.000,0.056 / 0.040 / 0.055 / 0.055 / 0.040,0 / - / 11 / 0 / -,0,1307883 / - / 1317819 / 1643614 / -,56.7 / - / 56.9 / 58.1 / -,,h01_layered_spans.rst
h02,896f597 FILL_LEVELS 128 and 320 (mended RTL; the 133 MHz grade again at 478d852),whole sign-off with the record option from a clean clone (SIGNOFF PASS for the frozen and ECO databases and revision 1; SIGNOFF OPEN for the 133 MHz grade and the derivative on clock-pin slew at the typical corner),0.785 / 0.361 / 0.176 / 0.141 / 0.365,0.000,0.088 / 0.048 / 0.083 / 0.080 / 0.048,0 / - / 0 / 6 / -,0,1307810 / 1310405 / 1318278 / 1646503 / -,56.7 / - / 56.9 / 58.1 / -,0.07 / 0.07 / 0.09 / 0.09 / 0.07,h02_mended_rtl.rst
h03,451eed8 FILL_LEVELS 128 and 320 (mended RTL) and eco/rtl.patch (revision 1),release run of release 1.5 (make release from a clean clone; SIGNOFF PASS at the release bars for the frozen and ECO databases and the 133 MHz grade and the 320-level derivative and revision 1; clock nets split for clock-pin slew at the typical corner in the grade and the derivative),0.785 / 0.361 / 0.176 / 0.140 / 0.365,0.000,0.088 / 0.048 / 0.083 / 0.080 / 0.048,0 / - / 0 / 6 / -,0,1307810 / 1310405 / 1318350 / 1646096 / 1327001,56.7 / 56.7 / 56.9 / 58.1 / 57.2,0.07 / 0.07 / 0.09 / 0.09 / 0.07,h03_release_1_5.rst
