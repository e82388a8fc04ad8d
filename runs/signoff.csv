name,figure,value
dbs,bench_blend_lanes,2
dbs,bench_lock_turnaround_cycles,57
dbs,bench_subpatch_cycles,2105
dbs,bench_sustained_from_ns,817
dbs,bench_sustained_to_ns,182412
dbs,cell_area_um2,904578
dbs,core_area_um2,3.6073e+06
dbs,die_area_um2,3.69184e+06
dbs,excepted_endpoints,0
dbs,exceptions,4
dbs,hold_slack_ns,0.014432
dbs,lane_subpatch_cycles,2105
dbs,period_ns,8.695
dbs,power_mw,98.604
dbs,setup_slack_ns,0.144194
dbs,synth_cells,91165
dbs,timed_endpoints,34906
dbs,wire_length_um,3.22814e+06
