name,figure,value
weever_l1d,bench_lookups_per_kcycle,1000
weever_l1d,cell_area_um2,12616.3
weever_l1d,core_area_um2,39661.7
weever_l1d,die_area_um2,41448.8
weever_l1d,die_aspect,1.58464
weever_l1d,excepted_endpoints,0
weever_l1d,exceptions,1
weever_l1d,hold_slack_ns,0.006709
weever_l1d,period_ns,0.952
weever_l1d,power_mw,197.893
weever_l1d,setup_slack_ns,0.052977
weever_l1d,synth_cells,65829
weever_l1d,timed_endpoints,92219
weever_l1d,wire_length_um,991782
weever_l1d_revb,bench_lookups_per_kcycle,1000
weever_l1d_revb,cell_area_um2,12709.5
weever_l1d_revb,core_area_um2,39661.7
weever_l1d_revb,die_area_um2,41448.8
weever_l1d_revb,die_aspect,1.58464
weever_l1d_revb,excepted_endpoints,0
weever_l1d_revb,exceptions,1
weever_l1d_revb,hold_slack_ns,0.006599
weever_l1d_revb,period_ns,0.952
weever_l1d_revb,power_mw,198.309
weever_l1d_revb,setup_slack_ns,0.034745
weever_l1d_revb,synth_cells,65829
weever_l1d_revb,timed_endpoints,92219
weever_l1d_revb,wire_length_um,1.10461e+06
