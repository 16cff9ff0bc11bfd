name,figure,value
ptc_tile,bench_tile_latency_cycles,6
ptc_tile,cell_area_um2,6368.76
ptc_tile,core_area_um2,11813.3
ptc_tile,die_area_um2,12295.2
ptc_tile,excepted_endpoints,0
ptc_tile,exceptions,2
ptc_tile,hold_slack_ns,0.00216
ptc_tile,period_ns,0.941
ptc_tile,power_mw,24.8547
ptc_tile,setup_slack_ns,0.005324
ptc_tile,synth_cells,45909
ptc_tile,timed_endpoints,14214
ptc_tile,wire_length_um,253703
