name,figure,value
pda_tile,cell_area_um2,4557.85
pda_tile,core_area_um2,7881.95
pda_tile,die_area_um2,8271.76
pda_tile,excepted_endpoints,0
pda_tile,exceptions,2
pda_tile,hold_slack_ns,0.008211
pda_tile,period_ns,1
pda_tile,power_mw,12.7393
pda_tile,setup_slack_ns,0.190007
pda_tile,synth_cells,24264
pda_tile,timed_endpoints,25485
pda_tile,wire_length_um,142082
pda_tile_1g1,cell_area_um2,4557.85
pda_tile_1g1,core_area_um2,7881.95
pda_tile_1g1,die_area_um2,8271.76
pda_tile_1g1,excepted_endpoints,0
pda_tile_1g1,exceptions,2
pda_tile_1g1,hold_slack_ns,0.008211
pda_tile_1g1,period_ns,0.909
pda_tile_1g1,power_mw,14.0072
pda_tile_1g1,setup_slack_ns,0.099007
pda_tile_1g1,synth_cells,24264
pda_tile_1g1,timed_endpoints,25485
pda_tile_1g1,wire_length_um,142082
pda_top,bench_new_well_frames_per_us,2800
pda_top,bench_workload_from_ns,8567.5
pda_top,bench_workload_to_ns,16247.5
pda_top,cell_area_um2,4280.4
pda_top,core_area_um2,196460
pda_top,die_area_um2,198850
pda_top,excepted_endpoints,244
pda_top,exceptions,8
pda_top,hold_slack_ns,0.008616
pda_top,max_delays_ns,1
pda_top,period_ns,1
pda_top,power_mw,286.045
pda_top,setup_slack_ns,0.007801
pda_top,synth_cells,20019
pda_top,timed_endpoints,30546
pda_top,wire_length_um,554985
pda_top_1g1,bench_new_well_frames_per_us,3080.3
pda_top_1g1,bench_workload_from_ns,8453.2
pda_top_1g1,bench_workload_to_ns,15434.4
pda_top_1g1,cell_area_um2,4280.4
pda_top_1g1,core_area_um2,196460
pda_top_1g1,die_area_um2,198850
pda_top_1g1,excepted_endpoints,244
pda_top_1g1,exceptions,8
pda_top_1g1,hold_slack_ns,0.008616
pda_top_1g1,max_delays_ns,1.909
pda_top_1g1,period_ns,0.909
pda_top_1g1,power_mw,269.26
pda_top_1g1,setup_slack_ns,-0.083199
pda_top_1g1,synth_cells,20019
pda_top_1g1,timed_endpoints,30546
pda_top_1g1,wire_length_um,554985
