name,figure,value
pda_tile,cell_area_um2,4545.43
pda_tile,core_area_um2,7846.96
pda_tile,die_area_um2,8235.95
pda_tile,excepted_endpoints,0
pda_tile,exceptions,2
pda_tile,hold_slack_ns,0.00625
pda_tile,period_ns,1
pda_tile,power_mw,12.8226
pda_tile,setup_slack_ns,0.188181
pda_tile,synth_cells,24113
pda_tile,timed_endpoints,25485
pda_tile,wire_length_um,139886
