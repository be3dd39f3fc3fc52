name,figure,value
dse,bench_buffer_lines,128
dse,bench_buffered_cycles_per_beat,2
dse,bench_buffered_cycles_per_line,4
dse,bench_cut_through_cycles_per_line,2.244
dse,bench_cycles_per_line,2
dse,bench_latency_cycles,10
dse,cell_area_um2,9755.67
dse,core_area_um2,42200.4
dse,die_area_um2,43147.5
dse,excepted_endpoints,0
dse,exceptions,2
dse,hold_slack_ns,0.001513
dse,period_ns,0.941
dse,power_mw,66.6534
dse,setup_slack_ns,0.0653
dse,synth_cells,49190
dse,timed_endpoints,59688
dse,wire_length_um,607533
dse_1200,bench_buffer_lines,128
dse_1200,bench_buffered_cycles_per_beat,2
dse_1200,bench_buffered_cycles_per_line,4
dse_1200,bench_cut_through_cycles_per_line,2.244
dse_1200,bench_cycles_per_line,2
dse_1200,bench_latency_cycles,10
dse_1200,cell_area_um2,9755.67
dse_1200,core_area_um2,42200.4
dse_1200,die_area_um2,43147.5
dse_1200,excepted_endpoints,0
dse_1200,exceptions,2
dse_1200,hold_slack_ns,0.001513
dse_1200,period_ns,0.833
dse_1200,power_mw,75.1013
dse_1200,setup_slack_ns,0.0063
dse_1200,synth_cells,49190
dse_1200,timed_endpoints,59688
dse_1200,wire_length_um,607533
dse_rect,bench_buffer_lines,128
dse_rect,bench_buffered_cycles_per_beat,2
dse_rect,bench_buffered_cycles_per_line,4
dse_rect,bench_cut_through_cycles_per_line,2.244
dse_rect,bench_cycles_per_line,2
dse_rect,bench_latency_cycles,10
dse_rect,cell_area_um2,9828.83
dse_rect,core_area_um2,31538.5
dse_rect,die_area_um2,32358.2
dse_rect,excepted_endpoints,0
dse_rect,exceptions,2
dse_rect,hold_slack_ns,0.002482
dse_rect,period_ns,0.833
dse_rect,power_mw,75.1226
dse_rect,setup_slack_ns,0.00981
dse_rect,synth_cells,49190
dse_rect,timed_endpoints,59688
dse_rect,wire_length_um,588777
