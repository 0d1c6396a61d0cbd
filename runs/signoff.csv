name,figure,value
mvc_engine,bench_tile_cycles,128.69
mvc_engine,bench_tile_cycles_spread,129.14
mvc_engine,cell_area_um2,158129
mvc_engine,core_area_um2,229885
mvc_engine,die_area_um2,241206
mvc_engine,excepted_endpoints,0
mvc_engine,exceptions,2
mvc_engine,hold_slack_ns,0.055787
mvc_engine,period_ns,12.5
mvc_engine,power_mw,20.556
mvc_engine,setup_slack_ns,0.520787
mvc_engine,synth_cells,14874
mvc_engine,timed_endpoints,12844
mvc_engine,wire_length_um,541648
