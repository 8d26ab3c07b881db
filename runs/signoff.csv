name,figure,value
mir_engine,bench_iteration_cycles,6957
mir_engine,bench_terms_per_cycle,3
mir_engine,cell_area_um2,453979
mir_engine,core_area_um2,5.89391e+06
mir_engine,die_area_um2,5.89391e+06
mir_engine,excepted_endpoints,7138
mir_engine,exceptions,4
mir_engine,hold_slack_ns,0.103554
mir_engine,iteration_cycles_less_readout,4141
mir_engine,max_delays_ns,28.695
mir_engine,period_ns,8.695
mir_engine,power_mw,68.2426
mir_engine,setup_slack_ns,0.097709
mir_engine,synth_cells,15765
mir_engine,timed_endpoints,22424
mir_engine,wire_length_um,2.27926e+06
mir_lane,bench_iteration_cycles,6957
mir_lane,bench_terms_per_cycle,3
mir_lane,cell_area_um2,191221
mir_lane,core_area_um2,1.00068e+06
mir_lane,die_area_um2,1.0052e+06
mir_lane,excepted_endpoints,0
mir_lane,exceptions,2
mir_lane,hold_slack_ns,0.085494
mir_lane,period_ns,8.695
mir_lane,power_mw,12.2794
mir_lane,setup_slack_ns,1.41842
mir_lane,synth_cells,8393
mir_lane,timed_endpoints,9798
mir_lane,wire_length_um,483577
