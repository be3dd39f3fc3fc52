name,figure,value
dse,bench_buffer_lines,128
dse,bench_buffered_cycles_per_beat,2
dse,bench_buffered_cycles_per_line,4
dse,bench_cut_through_cycles_per_line,2.248
dse,bench_cycles_per_line,2
dse,bench_latency_cycles,10
dse,cell_area_um2,9688.02
dse,core_area_um2,42200.4
dse,die_area_um2,43147.5
dse,excepted_endpoints,0
dse,exceptions,2
dse,hold_slack_ns,0.002186
dse,period_ns,0.941
dse,power_mw,65.32
dse,setup_slack_ns,0.046694
dse,synth_cells,48917
dse,timed_endpoints,59680
dse,wire_length_um,601222
