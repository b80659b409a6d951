name,figure,value
rxchan,bench_drain_cycles,4096
rxchan,bench_frame_latency_cycles,6
rxchan,bench_frames,4
rxchan,cell_area_um2,360846
rxchan,core_area_um2,573532
rxchan,die_area_um2,585964
rxchan,excepted_endpoints,6530
rxchan,exceptions,6
rxchan,hold_slack_ns,0.050301
rxchan,max_delays_ns,47.35
rxchan,period_ns,7.35
rxchan,power_mw,38.1513
rxchan,setup_slack_ns,0.881086
rxchan,synth_cells,16227
rxchan,timed_endpoints,19683
rxchan,wire_length_um,609249
