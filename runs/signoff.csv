name,figure,value
pse_lane,bench_block_cycles,15
pse_lane,cell_area_um2,6167.38
pse_lane,core_area_um2,17294.7
pse_lane,die_area_um2,17884.8
pse_lane,excepted_endpoints,0
pse_lane,exceptions,4
pse_lane,hold_slack_ns,0.003067
pse_lane,period_ns,0.941176
pse_lane,power_mw,24.2504
pse_lane,setup_slack_ns,0.003973
pse_lane,synth_cells,41467
pse_lane,timed_endpoints,24724
pse_lane,wire_length_um,333883
pse_top,bench_swap_mbps,4492
pse_top,cell_area_um2,12216
pse_top,core_area_um2,186540
pse_top,die_area_um2,190340
pse_top,excepted_endpoints,3880
pse_top,exceptions,11
pse_top,hold_slack_ns,-0.10155
pse_top,max_delays_ns,0.941
pse_top,period_ns,0.94118
pse_top,power_mw,156.4
pse_top,setup_slack_ns,-0.13399
pse_top,synth_cells,52813
pse_top,timed_endpoints,74497
pse_top,wire_length_um,1.2233e+06
pse_top_b,bench_swap_mbps,4492
pse_top_b,bench_swap_meet_mbps,3336
pse_top_b,cell_area_um2,12252.3
pse_top_b,core_area_um2,186536
pse_top_b,die_area_um2,190339
pse_top_b,eco_instances,300
pse_top_b,excepted_endpoints,3886
pse_top_b,exceptions,11
pse_top_b,hold_slack_ns,-0.106436
pse_top_b,max_delays_ns,0.941
pse_top_b,period_ns,0.941176
pse_top_b,power_mw,156.75
pse_top_b,setup_slack_ns,-0.481449
pse_top_b,synth_cells,53253
pse_top_b,timed_endpoints,74512
pse_top_b,wire_length_um,1.246e+06
