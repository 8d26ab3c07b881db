run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,util_pct,cells,note
synth_lane_1,2026-12-22,mir_lane,synthesis,0.28,,,,,143449.8,,8397,first synthesis; 8120 logic cells without buffers and ties; 1593 registers; scan swap adds 23123 um2; slack is the synthesis estimate
synth_top_1,2026-12-22,mir_engine,synthesis,0.007,,,,,301285.8,,17321,first synthesis with the lanes as black boxes and no lane view; 16584 logic cells without buffers and ties; 3523 registers; scan swap adds 51144 um2; cells include 4 lanes and 4 memories
synth_top_2,2026-12-22,mir_engine,synthesis,0.03,,,,,300242.1,,17208,lanes timed by the placed lane's view; 16462 logic cells; 3524 registers
place_lane_1,2026-12-22,mir_lane,detailed placement,1.093,0.000,-0.332,,,177927.3,52.1,9996,lane 999.84 x 1020.6 um with core on the die edge; floorplan check failed: supply pins on Metal1 and Metal5 at the west and east edges; timing at the slow corner on placement estimates; no global route yet
place_lane_2,2026-12-22,mir_lane,detailed placement,1.084,0.000,-0.303,,,177931.0,52.1,9995,lane 1000.8 x 1020.6 um with the core one site inside the west and east edges; all checks pass; no global route yet
place_top_1,2026-12-22,mir_engine,detailed placement,-2.193,-536.500,-0.548,,,381483.0,73.2,21322,scan_en and test_mode free at the functional clock; test_mode reaches every reset pin through the synchronizer bypass; utilization counts the lanes as macros
place_top_2,2026-12-22,mir_engine,detailed placement,-0.900,-2.399,-0.562,,,377883.3,73.1,21038,flow times no path from test_mode; reset bound 20 ns outside functional mode; check failed: lane test_mode pins unconstrained
place_top_3,2026-12-22,mir_engine,detailed placement,-1.026,-3.313,-0.548,,,379873.7,73.2,21164,test_mode bounded by 20 ns in the flow; lane scan_en pins miss by up to 1.03 ns
place_top_4,2026-12-22,mir_engine,detailed placement,0.573,0.000,-0.543,,,379851.9,73.2,21157,scan_en and test_mode bounded by 20 ns in the flow; all checks pass; no global route yet
place_lane_3,2026-12-22,mir_lane,detailed placement,1.303,0.000,-0.361,,,177891.0,52.1,10022,135 port registers fenced into the upper gap; all checks pass; no global route yet
place_top_5,2026-12-22,mir_engine,detailed placement,0.674,0.000,-0.548,,,379300.3,73.2,21098,lane views from place_lane_3; all checks pass; no global route yet
synth_top_terms2,2026-12-22,mir_engine,synthesis,,,,,,258424.2,,14013,TERMS = 2 with the lanes as black boxes; 13257 logic cells; 3232 registers
synth_top_terms3,2026-12-22,mir_engine,synthesis,,,,,,280318.9,,15727,TERMS = 3 with the lanes as black boxes; 15000 logic cells; 3378 registers; chosen
