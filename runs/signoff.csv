name,figure,value
pda_tile,cell_area_um2,4536.36
pda_tile,core_area_um2,7838.24
pda_tile,die_area_um2,8227
pda_tile,excepted_endpoints,0
pda_tile,exceptions,2
pda_tile,hold_slack_ns,0.00685
pda_tile,period_ns,1
pda_tile,power_mw,12.9148
pda_tile,setup_slack_ns,0.15551
pda_tile,synth_cells,24023
pda_tile,timed_endpoints,25493
pda_tile,wire_length_um,140600
