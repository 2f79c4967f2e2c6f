name,figure,value
dpd_engine,bench_cycles_per_pixel,4
dpd_engine,cell_area_um2,12709.5
dpd_engine,core_area_um2,52711.9
dpd_engine,die_area_um2,53222.8
dpd_engine,die_aspect,1.59763
dpd_engine,excepted_endpoints,284
dpd_engine,exceptions,14
dpd_engine,hold_slack_ns,0.008744
dpd_engine,max_delays_ns,10.6896
dpd_engine,period_ns,0.6896
dpd_engine,power_mw,66.068
dpd_engine,setup_slack_ns,0.035458
dpd_engine,synth_cells,66863
dpd_engine,timed_endpoints,86051
dpd_engine,wire_length_um,716147
dpd_engine_1g6,bench_cycles_per_pixel,4
dpd_engine_1g6,cell_area_um2,12879.1
dpd_engine_1g6,core_area_um2,52711.9
dpd_engine_1g6,die_area_um2,53222.8
dpd_engine_1g6,die_aspect,1.59763
dpd_engine_1g6,excepted_endpoints,284
dpd_engine_1g6,exceptions,14
dpd_engine_1g6,hold_slack_ns,0.009174
dpd_engine_1g6,max_delays_ns,10.625
dpd_engine_1g6,period_ns,0.625
dpd_engine_1g6,power_mw,71.2294
dpd_engine_1g6,setup_slack_ns,0.004734
dpd_engine_1g6,synth_cells,67224
dpd_engine_1g6,timed_endpoints,86217
dpd_engine_1g6,wire_length_um,730763
dpd_engine_compact,bench_cycles_per_pixel,4
dpd_engine_compact,cell_area_um2,12904.3
dpd_engine_compact,core_area_um2,48077.6
dpd_engine_compact,die_area_um2,48561.3
dpd_engine_compact,die_aspect,1.4577
dpd_engine_compact,excepted_endpoints,284
dpd_engine_compact,exceptions,14
dpd_engine_compact,hold_slack_ns,0.00933
dpd_engine_compact,max_delays_ns,10.6896
dpd_engine_compact,period_ns,0.6896
dpd_engine_compact,power_mw,62.8732
dpd_engine_compact,setup_slack_ns,0.009298
dpd_engine_compact,synth_cells,67049
dpd_engine_compact,timed_endpoints,86217
dpd_engine_compact,wire_length_um,728733
dpd_engine_eco1,bench_cycles_per_pixel,4
dpd_engine_eco1,cell_area_um2,12709.5
dpd_engine_eco1,core_area_um2,52711.9
dpd_engine_eco1,die_area_um2,53222.8
dpd_engine_eco1,die_aspect,1.59763
dpd_engine_eco1,excepted_endpoints,284
dpd_engine_eco1,exceptions,14
dpd_engine_eco1,hold_slack_ns,0.008744
dpd_engine_eco1,max_delays_ns,10.6896
dpd_engine_eco1,period_ns,0.6896
dpd_engine_eco1,power_mw,66.068
dpd_engine_eco1,setup_slack_ns,0.035458
dpd_engine_eco1,synth_cells,66856
dpd_engine_eco1,timed_endpoints,86053
dpd_engine_eco1,wire_length_um,716207
dpd_engine_leak,bench_cycles_per_pixel,4
dpd_engine_leak,cell_area_um2,12709.5
dpd_engine_leak,core_area_um2,52711.9
dpd_engine_leak,die_area_um2,53222.8
dpd_engine_leak,die_aspect,1.59763
dpd_engine_leak,excepted_endpoints,284
dpd_engine_leak,exceptions,14
dpd_engine_leak,hold_slack_ns,0.012144
dpd_engine_leak,max_delays_ns,10.6896
dpd_engine_leak,period_ns,0.6896
dpd_engine_leak,power_mw,63.0193
dpd_engine_leak,setup_slack_ns,0.030994
dpd_engine_leak,synth_cells,66856
dpd_engine_leak,timed_endpoints,86053
dpd_engine_leak,wire_length_um,716207
dpd_engine_r14,bench_cycles_per_pixel,4
dpd_engine_r14,cell_area_um2,12831.2
dpd_engine_r14,core_area_um2,52711.9
dpd_engine_r14,die_area_um2,53222.8
dpd_engine_r14,die_aspect,1.59763
dpd_engine_r14,excepted_endpoints,284
dpd_engine_r14,exceptions,14
dpd_engine_r14,hold_slack_ns,0.009517
dpd_engine_r14,max_delays_ns,10.6896
dpd_engine_r14,period_ns,0.6896
dpd_engine_r14,power_mw,63.1364
dpd_engine_r14,setup_slack_ns,0.027911
dpd_engine_r14,synth_cells,66776
dpd_engine_r14,timed_endpoints,86073
dpd_engine_r14,wire_length_um,708266
