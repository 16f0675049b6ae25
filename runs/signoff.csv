name,figure,value
weever_l1d,bench_lookups_per_kcycle,1000
weever_l1d,cell_area_um2,12716.3
weever_l1d,core_area_um2,39661.7
weever_l1d,die_area_um2,41448.8
weever_l1d,die_aspect,1.58464
weever_l1d,excepted_endpoints,0
weever_l1d,exceptions,1
weever_l1d,hold_slack_ns,0.009581
weever_l1d,period_ns,0.952
weever_l1d,power_mw,197.778
weever_l1d,setup_slack_ns,0.048204
weever_l1d,synth_cells,66128
weever_l1d,timed_endpoints,93099
weever_l1d,wire_length_um,969667
weever_l1d_revb,bench_lookups_per_kcycle,1000
weever_l1d_revb,cell_area_um2,12817.1
weever_l1d_revb,core_area_um2,39661.7
weever_l1d_revb,die_area_um2,41448.8
weever_l1d_revb,die_aspect,1.58464
weever_l1d_revb,excepted_endpoints,0
weever_l1d_revb,exceptions,1
weever_l1d_revb,hold_slack_ns,0.008805
weever_l1d_revb,period_ns,0.952
weever_l1d_revb,power_mw,198.192
weever_l1d_revb,setup_slack_ns,0.023595
weever_l1d_revb,synth_cells,66128
weever_l1d_revb,timed_endpoints,93099
weever_l1d_revb,wire_length_um,1.08915e+06
