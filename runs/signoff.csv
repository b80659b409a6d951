name,figure,value
rxchan,bench_drain_cycles,4096
rxchan,bench_frame_latency_cycles,6
rxchan,bench_frames,4
rxchan,bench_steady_end_ns,167775
rxchan,bench_steady_start_ns,47360
rxchan,cell_area_um2,361684
rxchan,core_area_um2,573532
rxchan,die_area_um2,585964
rxchan,excepted_endpoints,6530
rxchan,exceptions,6
rxchan,hold_slack_ns,0.051154
rxchan,max_delays_ns,47.35
rxchan,period_ns,7.35
rxchan,power_mw,39.5631
rxchan,setup_slack_ns,0.918855
rxchan,synth_cells,16227
rxchan,timed_endpoints,19683
rxchan,wire_length_um,619910
