name,figure,value
mir_engine,bench_iteration_cycles,6956
mir_engine,bench_terms_per_cycle,3
mir_engine,cell_area_um2,380409
mir_engine,core_area_um2,6.92397e+06
mir_engine,die_area_um2,6.92397e+06
mir_engine,excepted_endpoints,6848
mir_engine,exceptions,4
mir_engine,hold_slack_ns,0.046033
mir_engine,iteration_cycles_less_readout,4140
mir_engine,max_delays_ns,28.695
mir_engine,period_ns,8.695
mir_engine,power_mw,60.4328
mir_engine,setup_slack_ns,0.529014
mir_engine,synth_cells,15650
mir_engine,timed_endpoints,21554
mir_engine,wire_length_um,1.83026e+06
mir_lane,bench_iteration_cycles,6956
mir_lane,bench_terms_per_cycle,3
mir_lane,cell_area_um2,185608
mir_lane,core_area_um2,1.01666e+06
mir_lane,die_area_um2,1.02142e+06
mir_lane,excepted_endpoints,0
mir_lane,exceptions,2
mir_lane,hold_slack_ns,0.067958
mir_lane,period_ns,8.695
mir_lane,power_mw,11.2933
mir_lane,setup_slack_ns,1.48617
mir_lane,synth_cells,8393
mir_lane,timed_endpoints,9798
mir_lane,wire_length_um,463419
