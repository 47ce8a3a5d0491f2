name,figure,value
brx,bench_cycles,2.68821e+06
brx,bench_grid_cycles,58792
brx,cell_area_um2,1.671e+06
brx,core_area_um2,4.33193e+06
brx,die_area_um2,4.45875e+06
brx,excepted_endpoints,278
brx,exceptions,14
brx,hold_slack_ns,0.008137
brx,max_delays_ns,4
brx,period_ns,8.333
brx,power_mw,54.3843
brx,setup_slack_ns,0.234155
brx,synth_cells,93486
brx,timed_endpoints,57634
brx,wire_length_um,5.42857e+06
