name,figure,value
hdr_slice,bench_commit_lines_per_cycle,0.4
hdr_slice,bench_read_latency_cycles,7
hdr_slice,bench_slice_lines_per_cycle,1
hdr_slice,bench_writeback_lines_per_cycle,4
hdr_slice,cell_area_um2,9707.71
hdr_slice,core_area_um2,19519.9
hdr_slice,die_area_um2,19605.6
hdr_slice,excepted_endpoints,0
hdr_slice,exceptions,2
hdr_slice,hold_slack_ns,0.010825
hdr_slice,period_ns,0.7407
hdr_slice,power_mw,46.3021
hdr_slice,setup_slack_ns,0.014805
hdr_slice,synth_cells,44465
hdr_slice,timed_endpoints,53926
hdr_slice,wire_length_um,661536
