name,figure,value
sru,bench_cycles,34190
sru,bench_cycles_per_coefficient,48
sru,bench_lanes,4
sru,cell_area_um2,8270.97
sru,core_area_um2,28681.2
sru,die_area_um2,30485
sru,excepted_endpoints,505
sru,exceptions,11
sru,hold_slack_ns,0.006724
sru,lane_cycles_per_coefficient,192
sru,max_delays_ns,4.5
sru,period_ns,1
sru,power_mw,67.5127
sru,setup_slack_ns,0.02166
sru,synth_cells,51789
sru,timed_endpoints,32876
sru,wire_length_um,317867
