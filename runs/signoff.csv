name,figure,value
miyako_uoc,bench_cycles,4173
miyako_uoc,bench_fill_lines_per_cycle,1
miyako_uoc,bench_fill_lines_per_cycle_merge_off,1
miyako_uoc,bench_hit_uops_per_cycle,8
miyako_uoc,bench_hit_uops_per_cycle_merge_off,8
miyako_uoc,bench_lookup_latency_cycles,6
miyako_uoc,bench_lookup_latency_cycles_merge_off,6
miyako_uoc,bench_way_fill_interval_cycles,2
miyako_uoc,bench_way_fill_interval_cycles_merge_off,2
miyako_uoc,cell_area_um2,7826.82
miyako_uoc,core_area_um2,101134
miyako_uoc,die_area_um2,101779
miyako_uoc,excepted_endpoints,9560
miyako_uoc,exceptions,28
miyako_uoc,hold_slack_ns,0.015282
miyako_uoc,max_delays_ns,26.952
miyako_uoc,period_ns,0.952
miyako_uoc,power_mw,270.675
miyako_uoc,setup_slack_ns,0.013721
miyako_uoc,synth_cells,38992
miyako_uoc,timed_endpoints,84286
miyako_uoc,wire_length_um,470378
miyako_uoc-eco,bench_cycles,4173
miyako_uoc-eco,bench_fill_lines_per_cycle,1
miyako_uoc-eco,bench_fill_lines_per_cycle_merge_off,1
miyako_uoc-eco,bench_hit_uops_per_cycle,8
miyako_uoc-eco,bench_hit_uops_per_cycle_merge_off,8
miyako_uoc-eco,bench_lookup_latency_cycles,6
miyako_uoc-eco,bench_lookup_latency_cycles_merge_off,6
miyako_uoc-eco,bench_way_fill_interval_cycles,2
miyako_uoc-eco,bench_way_fill_interval_cycles_merge_off,2
miyako_uoc-eco,cell_area_um2,7728.95
miyako_uoc-eco,core_area_um2,95146.7
miyako_uoc-eco,die_area_um2,95772.6
miyako_uoc-eco,excepted_endpoints,9224
miyako_uoc-eco,exceptions,30
miyako_uoc-eco,hold_slack_ns,0.015343
miyako_uoc-eco,max_delays_ns,26.952
miyako_uoc-eco,period_ns,0.952
miyako_uoc-eco,power_mw,269.85
miyako_uoc-eco,setup_slack_ns,0.018073
miyako_uoc-eco,synth_cells,39035
miyako_uoc-eco,timed_endpoints,83998
miyako_uoc-eco,wire_length_um,469101
uoc_way,bench_cycles,4173
uoc_way,bench_fill_lines_per_cycle,1
uoc_way,bench_fill_lines_per_cycle_merge_off,1
uoc_way,bench_hit_uops_per_cycle,8
uoc_way,bench_hit_uops_per_cycle_merge_off,8
uoc_way,bench_lookup_latency_cycles,6
uoc_way,bench_lookup_latency_cycles_merge_off,6
uoc_way,bench_way_fill_interval_cycles,2
uoc_way,bench_way_fill_interval_cycles_merge_off,2
uoc_way,cell_area_um2,2250.44
uoc_way,core_area_um2,8376.15
uoc_way,die_area_um2,8784.51
uoc_way,excepted_endpoints,3760
uoc_way,exceptions,13
uoc_way,hold_slack_ns,0.010076
uoc_way,max_delays_ns,1.86634
uoc_way,period_ns,0.952
uoc_way,power_mw,32.1038
uoc_way,setup_slack_ns,0.003581
uoc_way,synth_cells,11112
uoc_way,timed_endpoints,27075
uoc_way,wire_length_um,226380
