name,figure,value
dpd_engine,bench_cycles_per_pixel,4
dpd_engine,cell_area_um2,13570.6
dpd_engine,core_area_um2,52711.9
dpd_engine,die_area_um2,53222.8
dpd_engine,excepted_endpoints,284
dpd_engine,exceptions,14
dpd_engine,hold_slack_ns,0.010809
dpd_engine,max_delays_ns,10.6896
dpd_engine,period_ns,0.6896
dpd_engine,power_mw,66.1078
dpd_engine,setup_slack_ns,0.018304
dpd_engine,synth_cells,66758
dpd_engine,timed_endpoints,86051
dpd_engine,wire_length_um,693750
