name,figure,value
sru,bench_cycles,34190
sru,bench_cycles_per_coefficient,48
sru,bench_lanes,4
sru,cell_area_um2,8440.92
sru,core_area_um2,28964
sru,die_area_um2,30485
sru,excepted_endpoints,509
sru,exceptions,10
sru,hold_slack_ns,0.005248
sru,lane_cycles_per_coefficient,192
sru,max_delays_ns,4.5
sru,period_ns,1
sru,power_mw,68.2581
sru,setup_slack_ns,0.111454
sru,synth_cells,51837
sru,timed_endpoints,41722
sru,wire_length_um,317277
sru_1g1,bench_cycles,35066
sru_1g1,bench_cycles_per_coefficient,48
sru_1g1,bench_lanes,4
sru_1g1,cell_area_um2,8440.92
sru_1g1,core_area_um2,28964
sru_1g1,die_area_um2,30485
sru_1g1,excepted_endpoints,509
sru_1g1,exceptions,10
sru_1g1,hold_slack_ns,0.005248
sru_1g1,lane_cycles_per_coefficient,192
sru_1g1,max_delays_ns,5.318
sru_1g1,period_ns,0.909
sru_1g1,power_mw,74.6715
sru_1g1,setup_slack_ns,0.020454
sru_1g1,synth_cells,51837
sru_1g1,timed_endpoints,41722
sru_1g1,wire_length_um,317277
sru_rev1,bench_cycles,34190
sru_rev1,bench_cycles_per_coefficient,48
sru_rev1,bench_lanes,4
sru_rev1,cell_area_um2,8513.93
sru_rev1,core_area_um2,28964
sru_rev1,die_area_um2,30485
sru_rev1,excepted_endpoints,507
sru_rev1,exceptions,11
sru_rev1,hold_slack_ns,0.005604
sru_rev1,lane_cycles_per_coefficient,192
sru_rev1,max_delays_ns,4.5
sru_rev1,period_ns,1
sru_rev1,power_mw,68.065
sru_rev1,setup_slack_ns,0.0202
sru_rev1,synth_cells,51908
sru_rev1,timed_endpoints,33262
sru_rev1,wire_length_um,329186
