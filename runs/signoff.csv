name,figure,value
ptc,bench_block_latency_cycles,21
ptc,bench_coef_path_cycles,16
ptc,bench_samples_per_clock,32
ptc,bench_tracker_loop_cycles,7
ptc,cell_area_um2,8904.41
ptc,core_area_um2,212761
ptc,die_area_um2,214172
ptc,die_aspect,2
ptc,excepted_endpoints,16
ptc,exceptions,3
ptc,hold_slack_ns,0.000906
ptc,period_ns,0.941
ptc,power_mw,277.587
ptc,setup_slack_ns,0.00039
ptc,synth_cells,46703
ptc,throughput_gsps,34.0064
ptc,timed_endpoints,39086
ptc,wire_length_um,833288
ptc_tile,bench_tile_latency_cycles,6
ptc_tile,cell_area_um2,6605.37
ptc_tile,core_area_um2,11396.2
ptc_tile,die_area_um2,11869.3
ptc_tile,excepted_endpoints,0
ptc_tile,exceptions,2
ptc_tile,hold_slack_ns,0.004588
ptc_tile,period_ns,0.941
ptc_tile,power_mw,25.3965
ptc_tile,setup_slack_ns,0.001602
ptc_tile,synth_cells,46805
ptc_tile,timed_endpoints,14326
ptc_tile,wire_length_um,257937
