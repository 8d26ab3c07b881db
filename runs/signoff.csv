name,figure,value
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
