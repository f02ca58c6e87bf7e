name,figure,value
ppk_lane,bench_pack_gbps,68.27
ppk_lane,bench_unpack_gbps,68.27
ppk_lane,cell_area_um2,9723.33
ppk_lane,core_area_um2,24634.4
ppk_lane,die_area_um2,25329.5
ppk_lane,excepted_endpoints,816
ppk_lane,exceptions,8
ppk_lane,hold_slack_ns,0.008936
ppk_lane,max_delays_ns,15.9375
ppk_lane,period_ns,0.9375
ppk_lane,power_mw,44.4912
ppk_lane,setup_slack_ns,0.023249
ppk_lane,synth_cells,56988
ppk_lane,timed_endpoints,80068
ppk_lane,wire_length_um,379071
serin_ppk,bench_pack_gbps,68.27
serin_ppk,bench_unpack_gbps,68.27
serin_ppk,cell_area_um2,6881.31
serin_ppk,core_area_um2,169754
serin_ppk,die_area_um2,171825
serin_ppk,excepted_endpoints,848
serin_ppk,exceptions,12
serin_ppk,hold_slack_ns,0.00304
serin_ppk,max_delays_ns,15.9375
serin_ppk,period_ns,0.9375
serin_ppk,power_mw,250.178
serin_ppk,setup_slack_ns,0.000989
serin_ppk,synth_cells,21560
serin_ppk,timed_endpoints,64444
serin_ppk,wire_length_um,851788
