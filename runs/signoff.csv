name,figure,value
xdn,bench_tile_cycles,12803
xdn,cell_area_um2,1.29846e+06
xdn,core_area_um2,3.51691e+06
xdn,die_area_um2,3.58132e+06
xdn,excepted_endpoints,25122
xdn,exceptions,8
xdn,hold_slack_ns,0.048351
xdn,max_delays_ns,8.695
xdn,period_ns,8.695
xdn,power_mw,62.8703
xdn,setup_slack_ns,0.784475
xdn,synth_cells,52692
xdn,timed_endpoints,76401
xdn,wire_length_um,4.04013e+06
