name,figure,value
pse_lane,bench_block_cycles,15
pse_lane,cell_area_um2,6097.43
pse_lane,core_area_um2,17294.7
pse_lane,die_area_um2,17884.8
pse_lane,excepted_endpoints,0
pse_lane,exceptions,4
pse_lane,hold_slack_ns,0.000767
pse_lane,period_ns,0.941176
pse_lane,power_mw,23.1667
pse_lane,setup_slack_ns,0.002062
pse_lane,synth_cells,41639
pse_lane,timed_endpoints,24221
pse_lane,wire_length_um,331583
