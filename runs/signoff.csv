name,figure,value
aps_slice,bench_cycles,6181
aps_slice,cell_area_um2,4301.89
aps_slice,core_area_um2,10464
aps_slice,die_area_um2,10500.3
aps_slice,excepted_endpoints,0
aps_slice,exceptions,2
aps_slice,hold_slack_ns,0.004654
aps_slice,period_ns,0.833
aps_slice,power_mw,49.1171
aps_slice,setup_slack_ns,0.005225
aps_slice,synth_cells,31026
aps_slice,timed_endpoints,11294
aps_slice,wire_length_um,193968
aps_slice_respin,bench_cycles,6181
aps_slice_respin,cell_area_um2,4301.89
aps_slice_respin,core_area_um2,10464
aps_slice_respin,die_area_um2,10500.3
aps_slice_respin,excepted_endpoints,0
aps_slice_respin,exceptions,2
aps_slice_respin,hold_slack_ns,0.004655
aps_slice_respin,period_ns,0.833
aps_slice_respin,power_mw,49.1171
aps_slice_respin,setup_slack_ns,0.0043
aps_slice_respin,synth_cells,31150
aps_slice_respin,timed_endpoints,11294
aps_slice_respin,wire_length_um,193969
aps_top,bench_cycles,5543
aps_top,bench_decisions_per_cycle,4
aps_top,bench_latency_cycles,9
aps_top,cell_area_um2,5628.62
aps_top,core_area_um2,57886.2
aps_top,die_area_um2,58070.3
aps_top,excepted_endpoints,4678
aps_top,exceptions,14
aps_top,hold_slack_ns,0.007679
aps_top,max_delays_ns,10.833
aps_top,period_ns,0.833
aps_top,power_mw,266.314
aps_top,setup_slack_ns,0.012641
aps_top,synth_cells,28262
aps_top,timed_endpoints,25082
aps_top,wire_length_um,309309
aps_top_respin,bench_cycles,5543
aps_top_respin,bench_decisions_per_cycle,4
aps_top_respin,bench_latency_cycles,9
aps_top_respin,cell_area_um2,5628.62
aps_top_respin,core_area_um2,57886.2
aps_top_respin,die_area_um2,58070.3
aps_top_respin,excepted_endpoints,4682
aps_top_respin,exceptions,14
aps_top_respin,hold_slack_ns,0.007679
aps_top_respin,max_delays_ns,10.833
aps_top_respin,period_ns,0.833
aps_top_respin,power_mw,266.315
aps_top_respin,setup_slack_ns,0.012277
aps_top_respin,synth_cells,28245
aps_top_respin,timed_endpoints,25086
aps_top_respin,wire_length_um,309535
aps_top_revc,bench_cycles,5543
aps_top_revc,bench_decisions_per_cycle,4
aps_top_revc,bench_latency_cycles,9
aps_top_revc,cell_area_um2,5621.87
aps_top_revc,core_area_um2,57886.2
aps_top_revc,die_area_um2,58070.3
aps_top_revc,excepted_endpoints,4682
aps_top_revc,exceptions,14
aps_top_revc,hold_slack_ns,0.007187
aps_top_revc,max_delays_ns,10.833
aps_top_revc,period_ns,0.833
aps_top_revc,power_mw,266.428
aps_top_revc,setup_slack_ns,0.010582
aps_top_revc,synth_cells,28245
aps_top_revc,timed_endpoints,25090
aps_top_revc,wire_length_um,310925
