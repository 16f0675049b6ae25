name,figure,value
weever_l1d,bench_lookups_per_kcycle,1000
weever_l1d,cell_area_um2,12441.6
weever_l1d,core_area_um2,39661.7
weever_l1d,die_area_um2,41448.8
weever_l1d,die_aspect,1.58464
weever_l1d,excepted_endpoints,0
weever_l1d,exceptions,1
weever_l1d,hold_slack_ns,0.007872
weever_l1d,period_ns,0.952
weever_l1d,power_mw,197.59
weever_l1d,setup_slack_ns,0.065529
weever_l1d,synth_cells,64359
weever_l1d,timed_endpoints,92139
weever_l1d,wire_length_um,970497
weever_l1d_revb,bench_lookups_per_kcycle,1000
weever_l1d_revb,cell_area_um2,12535.5
weever_l1d_revb,core_area_um2,39661.7
weever_l1d_revb,die_area_um2,41448.8
weever_l1d_revb,die_aspect,1.58464
weever_l1d_revb,excepted_endpoints,0
weever_l1d_revb,exceptions,1
weever_l1d_revb,hold_slack_ns,0.007683
weever_l1d_revb,period_ns,0.952
weever_l1d_revb,power_mw,197.967
weever_l1d_revb,setup_slack_ns,0.041769
weever_l1d_revb,synth_cells,64359
weever_l1d_revb,timed_endpoints,92139
weever_l1d_revb,wire_length_um,1.07666e+06
