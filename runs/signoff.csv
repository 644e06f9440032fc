name,figure,value
aps_slice,bench_cycles,6181
aps_slice,cell_area_um2,4301.1
aps_slice,core_area_um2,10464
aps_slice,die_area_um2,10500.3
aps_slice,excepted_endpoints,0
aps_slice,exceptions,2
aps_slice,hold_slack_ns,0.00338
aps_slice,period_ns,0.833
aps_slice,power_mw,49.1127
aps_slice,setup_slack_ns,0.005332
aps_slice,synth_cells,31026
aps_slice,timed_endpoints,11294
aps_slice,wire_length_um,193890
