name,figure,value
weever_l1d,bench_lookups_per_kcycle,1000
weever_l1d,cell_area_um2,12459.9
weever_l1d,core_area_um2,39661.7
weever_l1d,die_area_um2,41448.8
weever_l1d,die_aspect,1.58464
weever_l1d,excepted_endpoints,0
weever_l1d,exceptions,1
weever_l1d,hold_slack_ns,0.009186
weever_l1d,period_ns,0.952
weever_l1d,power_mw,197.751
weever_l1d,setup_slack_ns,0.054118
weever_l1d,synth_cells,64827
weever_l1d,timed_endpoints,91949
weever_l1d,wire_length_um,976660
weever_l1d_revb,bench_lookups_per_kcycle,1000
weever_l1d_revb,cell_area_um2,12544.6
weever_l1d_revb,core_area_um2,39661.7
weever_l1d_revb,die_area_um2,41448.8
weever_l1d_revb,die_aspect,1.58464
weever_l1d_revb,excepted_endpoints,0
weever_l1d_revb,exceptions,1
weever_l1d_revb,hold_slack_ns,0.009655
weever_l1d_revb,period_ns,0.952
weever_l1d_revb,power_mw,198.099
weever_l1d_revb,setup_slack_ns,0.030218
weever_l1d_revb,synth_cells,64827
weever_l1d_revb,timed_endpoints,91949
weever_l1d_revb,wire_length_um,1.08309e+06
