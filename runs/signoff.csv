name,figure,value
xdn,bench_memory_test_cycles,10245
xdn,bench_tile_cycles,12803
xdn,cell_area_um2,1.31664e+06
xdn,core_area_um2,3.51691e+06
xdn,die_area_um2,3.58132e+06
xdn,excepted_endpoints,25264
xdn,exceptions,8
xdn,hold_slack_ns,0.115716
xdn,max_delays_ns,8.695
xdn,period_ns,8.695
xdn,power_mw,62.2094
xdn,setup_slack_ns,0.578163
xdn,synth_cells,53301
xdn,timed_endpoints,78276
xdn,wire_length_um,4.07982e+06
xdn_compact,bench_memory_test_cycles,10245
xdn_compact,bench_tile_cycles,12803
xdn_compact,cell_area_um2,1.32036e+06
xdn_compact,core_area_um2,3.08896e+06
xdn_compact,die_area_um2,3.14936e+06
xdn_compact,excepted_endpoints,25264
xdn_compact,exceptions,8
xdn_compact,hold_slack_ns,0.055186
xdn_compact,max_delays_ns,8.695
xdn_compact,period_ns,8.695
xdn_compact,power_mw,62.2903
xdn_compact,setup_slack_ns,0.529787
xdn_compact,synth_cells,53301
xdn_compact,timed_endpoints,78276
xdn_compact,wire_length_um,3.89267e+06
xdn_eco1,bench_memory_test_cycles,10245
xdn_eco1,bench_tile_cycles,12803
xdn_eco1,cell_area_um2,1.3173e+06
xdn_eco1,core_area_um2,3.51691e+06
xdn_eco1,die_area_um2,3.58132e+06
xdn_eco1,excepted_endpoints,25282
xdn_eco1,exceptions,8
xdn_eco1,hold_slack_ns,0.115716
xdn_eco1,max_delays_ns,8.695
xdn_eco1,period_ns,8.695
xdn_eco1,power_mw,62.2678
xdn_eco1,setup_slack_ns,0.575358
xdn_eco1,synth_cells,53481
xdn_eco1,timed_endpoints,78330
xdn_eco1,wire_length_um,4.09561e+06
xdn_fast,bench_memory_test_cycles,10245
xdn_fast,bench_tile_cycles,12803
xdn_fast,cell_area_um2,1.37547e+06
xdn_fast,core_area_um2,3.51691e+06
xdn_fast,die_area_um2,3.58132e+06
xdn_fast,excepted_endpoints,26520
xdn_fast,exceptions,8
xdn_fast,hold_slack_ns,0.042563
xdn_fast,max_delays_ns,7.692
xdn_fast,period_ns,7.692
xdn_fast,power_mw,77.0914
xdn_fast,setup_slack_ns,0.281177
xdn_fast,synth_cells,55516
xdn_fast,timed_endpoints,83028
xdn_fast,wire_length_um,4.22776e+06
xdn_fast_eco1,bench_memory_test_cycles,10245
xdn_fast_eco1,bench_tile_cycles,12803
xdn_fast_eco1,cell_area_um2,1.41096e+06
xdn_fast_eco1,core_area_um2,3.51691e+06
xdn_fast_eco1,die_area_um2,3.58132e+06
xdn_fast_eco1,excepted_endpoints,26888
xdn_fast_eco1,exceptions,8
xdn_fast_eco1,hold_slack_ns,0.06266
xdn_fast_eco1,max_delays_ns,7.692
xdn_fast_eco1,period_ns,7.692
xdn_fast_eco1,power_mw,78.9233
xdn_fast_eco1,setup_slack_ns,0.381132
xdn_fast_eco1,synth_cells,55151
xdn_fast_eco1,timed_endpoints,83784
xdn_fast_eco1,wire_length_um,4.27536e+06
xdn_fast_spares,bench_memory_test_cycles,10245
xdn_fast_spares,bench_tile_cycles,12803
xdn_fast_spares,cell_area_um2,1.41096e+06
xdn_fast_spares,core_area_um2,3.51691e+06
xdn_fast_spares,die_area_um2,3.58132e+06
xdn_fast_spares,excepted_endpoints,26888
xdn_fast_spares,exceptions,8
xdn_fast_spares,hold_slack_ns,0.06266
xdn_fast_spares,max_delays_ns,7.692
xdn_fast_spares,period_ns,7.692
xdn_fast_spares,power_mw,78.9315
xdn_fast_spares,setup_slack_ns,0.381172
xdn_fast_spares,synth_cells,55516
xdn_fast_spares,timed_endpoints,83764
xdn_fast_spares,wire_length_um,4.27036e+06
