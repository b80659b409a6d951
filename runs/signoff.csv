name,figure,value
rxchan,bench_drain_cycles,4096
rxchan,bench_frame_latency_cycles,6
rxchan,bench_frames,4
rxchan,bench_steady_end_ns,146825
rxchan,bench_steady_start_ns,47360
rxchan,cell_area_um2,364676
rxchan,core_area_um2,575578
rxchan,die_area_um2,587935
rxchan,excepted_endpoints,6594
rxchan,exceptions,6
rxchan,hold_slack_ns,0.026609
rxchan,max_delays_ns,47.35
rxchan,period_ns,7.35
rxchan,power_mw,40.4155
rxchan,setup_slack_ns,0.350072
rxchan,synth_cells,16214
rxchan,timed_endpoints,19939
rxchan,wire_length_um,674920
rxfe,bench_column_map_latency_cycles,6
rxfe,bench_contended_latency_cycles,9
rxfe,bench_drain_cycles,4096
rxfe,bench_frame_latency_cycles,6
rxfe,bench_frames,4
rxfe,bench_frames_dropped,3
rxfe,bench_largest_latency_kept,47
rxfe,bench_output_lag_first,3
rxfe,bench_row_map_latency_cycles,6
rxfe,bench_steady_end_ns,146825
rxfe,bench_steady_start_ns,47360
rxfe,cell_area_um2,610428
rxfe,core_area_um2,4.83803e+06
rxfe,die_area_um2,4.85369e+06
rxfe,excepted_endpoints,12862
rxfe,exceptions,20
rxfe,hold_slack_ns,0.059919
rxfe,max_delays_ns,117.35
rxfe,period_ns,7.35
rxfe,power_mw,191.025
rxfe,setup_slack_ns,0.075928
rxfe,synth_cells,18995
rxfe,timed_endpoints,66773
rxfe,wire_length_um,3.88814e+06
