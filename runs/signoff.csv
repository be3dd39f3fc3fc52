name,figure,value
dse,bench_buffer_lines,128
dse,bench_buffered_cycles_per_beat,2
dse,bench_buffered_cycles_per_line,4
dse,bench_cut_through_cycles_per_line,2.248
dse,bench_cycles_per_line,2
dse,bench_latency_cycles,10
dse,cell_area_um2,9748.28
dse,core_area_um2,42200.4
dse,die_area_um2,43147.5
dse,excepted_endpoints,0
dse,exceptions,2
dse,hold_slack_ns,0.001223
dse,period_ns,0.941
dse,power_mw,65.664
dse,setup_slack_ns,0.080615
dse,synth_cells,48939
dse,timed_endpoints,59680
dse,wire_length_um,618638
dse_1200,bench_buffer_lines,128
dse_1200,bench_buffered_cycles_per_beat,2
dse_1200,bench_buffered_cycles_per_line,4
dse_1200,bench_cut_through_cycles_per_line,2.248
dse_1200,bench_cycles_per_line,2
dse_1200,bench_latency_cycles,10
dse_1200,cell_area_um2,9748.28
dse_1200,core_area_um2,42200.4
dse_1200,die_area_um2,43147.5
dse_1200,excepted_endpoints,0
dse_1200,exceptions,2
dse_1200,hold_slack_ns,0.001223
dse_1200,period_ns,0.833
dse_1200,power_mw,73.9805
dse_1200,setup_slack_ns,0.021615
dse_1200,synth_cells,48939
dse_1200,timed_endpoints,59680
dse_1200,wire_length_um,618638
dse_rect,bench_buffer_lines,128
dse_rect,bench_buffered_cycles_per_beat,2
dse_rect,bench_buffered_cycles_per_line,4
dse_rect,bench_cut_through_cycles_per_line,2.248
dse_rect,bench_cycles_per_line,2
dse_rect,bench_latency_cycles,10
dse_rect,cell_area_um2,9738.01
dse_rect,core_area_um2,31538.5
dse_rect,die_area_um2,32358.2
dse_rect,excepted_endpoints,0
dse_rect,exceptions,2
dse_rect,hold_slack_ns,0.00214
dse_rect,period_ns,0.833
dse_rect,power_mw,73.4864
dse_rect,setup_slack_ns,0.028576
dse_rect,synth_cells,48939
dse_rect,timed_endpoints,59680
dse_rect,wire_length_um,585846
