name,figure,value
mvc_engine,bench_tile_cycles,129.36
mvc_engine,bench_tile_cycles_spread,128.8
mvc_engine,cell_area_um2,158994
mvc_engine,core_area_um2,230121
mvc_engine,die_area_um2,242783
mvc_engine,excepted_endpoints,0
mvc_engine,exceptions,2
mvc_engine,hold_slack_ns,0.063228
mvc_engine,period_ns,12.5
mvc_engine,power_mw,21.0894
mvc_engine,setup_slack_ns,0.264314
mvc_engine,synth_cells,14965
mvc_engine,timed_endpoints,12852
mvc_engine,wire_length_um,631924
mvc_engine-eco,bench_tile_cycles,129.36
mvc_engine-eco,bench_tile_cycles_spread,128.8
mvc_engine-eco,cell_area_um2,159489
mvc_engine-eco,core_area_um2,230121
mvc_engine-eco,die_area_um2,242783
mvc_engine-eco,excepted_endpoints,0
mvc_engine-eco,exceptions,2
mvc_engine-eco,hold_slack_ns,0.063266
mvc_engine-eco,period_ns,12.5
mvc_engine-eco,power_mw,21.1758
mvc_engine-eco,setup_slack_ns,0.262325
mvc_engine-eco,synth_cells,15175
mvc_engine-eco,timed_endpoints,12852
mvc_engine-eco,wire_length_um,646296
mvc_top,bench_tile_cycles,129.36
mvc_top,bench_tile_cycles_spread,128.8
mvc_top,cell_area_um2,614982
mvc_top,core_area_um2,5.62578e+06
mvc_top,die_area_um2,5.73827e+06
mvc_top,excepted_endpoints,12
mvc_top,exceptions,6
mvc_top,hold_slack_ns,0.063034
mvc_top,max_delays_ns,5
mvc_top,multicycles,5
mvc_top,period_ns,12.5
mvc_top,power_mw,229.92
mvc_top,setup_slack_ns,0
mvc_top,synth_cells,32373
mvc_top,timed_endpoints,43546
mvc_top,wire_length_um,3.88696e+06
mvc_top-eco,bench_tile_cycles,129.36
mvc_top-eco,bench_tile_cycles_spread,128.8
mvc_top-eco,cell_area_um2,614982
mvc_top-eco,core_area_um2,5.62578e+06
mvc_top-eco,die_area_um2,5.73827e+06
mvc_top-eco,excepted_endpoints,12
mvc_top-eco,exceptions,6
mvc_top-eco,hold_slack_ns,0.063469
mvc_top-eco,max_delays_ns,5
mvc_top-eco,multicycles,5
mvc_top-eco,period_ns,12.5
mvc_top-eco,power_mw,230.267
mvc_top-eco,setup_slack_ns,0
mvc_top-eco,synth_cells,32373
mvc_top-eco,timed_endpoints,43546
mvc_top-eco,wire_length_um,3.88696e+06
