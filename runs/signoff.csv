name,figure,value
mec_tile,bench_gsps,32
mec_tile,cell_area_um2,2691.48
mec_tile,core_area_um2,4464.54
mec_tile,die_area_um2,4776.55
mec_tile,excepted_endpoints,0
mec_tile,exceptions,1
mec_tile,hold_slack_ns,0.009359
mec_tile,period_ns,1
mec_tile,power_mw,9.45568
mec_tile,setup_slack_ns,0.079785
mec_tile,synth_cells,15338
mec_tile,timed_endpoints,13148
mec_tile,wire_length_um,61788.2
mec_tile_1200,bench_gsps,38.415
mec_tile_1200,cell_area_um2,2718.6
mec_tile_1200,core_area_um2,4464.54
mec_tile_1200,die_area_um2,4776.55
mec_tile_1200,excepted_endpoints,0
mec_tile_1200,exceptions,1
mec_tile_1200,hold_slack_ns,0.009164
mec_tile_1200,period_ns,0.833
mec_tile_1200,power_mw,11.4191
mec_tile_1200,setup_slack_ns,0.022714
mec_tile_1200,synth_cells,15503
mec_tile_1200,timed_endpoints,13148
mec_tile_1200,wire_length_um,62555.3
mec_tile_lp,bench_gsps,38.415
mec_tile_lp,cell_area_um2,2694.22
mec_tile_lp,core_area_um2,4464.54
mec_tile_lp,die_area_um2,4776.55
mec_tile_lp,excepted_endpoints,0
mec_tile_lp,exceptions,1
mec_tile_lp,hold_slack_ns,0.008098
mec_tile_lp,period_ns,0.833
mec_tile_lp,power_mw,10.7992
mec_tile_lp,setup_slack_ns,0.06788
mec_tile_lp,synth_cells,14947
mec_tile_lp,timed_endpoints,12866
mec_tile_lp,wire_length_um,65418.8
mec_tile_spares,bench_gsps,38.415
mec_tile_spares,cell_area_um2,2742.63
mec_tile_spares,core_area_um2,4464.54
mec_tile_spares,die_area_um2,4776.55
mec_tile_spares,excepted_endpoints,0
mec_tile_spares,exceptions,1
mec_tile_spares,hold_slack_ns,0.008619
mec_tile_spares,period_ns,0.833
mec_tile_spares,power_mw,11.4175
mec_tile_spares,setup_slack_ns,0.042574
mec_tile_spares,synth_cells,15503
mec_tile_spares,timed_endpoints,13148
mec_tile_spares,wire_length_um,62335.2
mec_top,bench_gsps,32
mec_top,cell_area_um2,4252.43
mec_top,core_area_um2,53925.7
mec_top,die_area_um2,55221.7
mec_top,excepted_endpoints,272
mec_top,exceptions,7
mec_top,hold_slack_ns,0.004087
mec_top,max_delays_ns,11
mec_top,period_ns,1
mec_top,power_mw,114.791
mec_top,setup_slack_ns,0.158814
mec_top,synth_cells,16957
mec_top,timed_endpoints,33206
mec_top,wire_length_um,176158
mec_top_1200,bench_gsps,38.415
mec_top_1200,cell_area_um2,4316.9
mec_top_1200,core_area_um2,53925.7
mec_top_1200,die_area_um2,55221.7
mec_top_1200,excepted_endpoints,272
mec_top_1200,exceptions,7
mec_top_1200,hold_slack_ns,0.003057
mec_top_1200,max_delays_ns,10.833
mec_top_1200,period_ns,0.833
mec_top_1200,power_mw,136.93
mec_top_1200,setup_slack_ns,0.078909
mec_top_1200,synth_cells,17088
mec_top_1200,timed_endpoints,33308
mec_top_1200,wire_length_um,177007
mec_top_eco1,bench_gsps,32
mec_top_eco1,cell_area_um2,4265.13
mec_top_eco1,core_area_um2,53925.7
mec_top_eco1,die_area_um2,55221.7
mec_top_eco1,excepted_endpoints,272
mec_top_eco1,exceptions,7
mec_top_eco1,hold_slack_ns,0.004575
mec_top_eco1,max_delays_ns,11
mec_top_eco1,period_ns,1
mec_top_eco1,power_mw,114.823
mec_top_eco1,setup_slack_ns,0.145685
mec_top_eco1,synth_cells,17037
mec_top_eco1,timed_endpoints,33308
mec_top_eco1,wire_length_um,179666
mec_top_eco2,bench_gsps,38.415
mec_top_eco2,cell_area_um2,4361.84
mec_top_eco2,core_area_um2,53925.7
mec_top_eco2,die_area_um2,55221.7
mec_top_eco2,excepted_endpoints,272
mec_top_eco2,exceptions,7
mec_top_eco2,hold_slack_ns,0.001769
mec_top_eco2,max_delays_ns,10.833
mec_top_eco2,period_ns,0.833
mec_top_eco2,power_mw,136.685
mec_top_eco2,setup_slack_ns,0.044413
mec_top_eco2,synth_cells,17139
mec_top_eco2,timed_endpoints,33364
mec_top_eco2,wire_length_um,181089
mec_top_lp,bench_gsps,38.415
mec_top_lp,cell_area_um2,4419.56
mec_top_lp,core_area_um2,53925.7
mec_top_lp,die_area_um2,55221.7
mec_top_lp,excepted_endpoints,272
mec_top_lp,exceptions,7
mec_top_lp,hold_slack_ns,0.003361
mec_top_lp,max_delays_ns,10.833
mec_top_lp,period_ns,0.833
mec_top_lp,power_mw,114.073
mec_top_lp,setup_slack_ns,0.092238
mec_top_lp,synth_cells,17158
mec_top_lp,timed_endpoints,33114
mec_top_lp,wire_length_um,175623
mec_top_spares,bench_gsps,38.415
mec_top_spares,cell_area_um2,4361.84
mec_top_spares,core_area_um2,53925.7
mec_top_spares,die_area_um2,55221.7
mec_top_spares,excepted_endpoints,272
mec_top_spares,exceptions,7
mec_top_spares,hold_slack_ns,0.00404
mec_top_spares,max_delays_ns,10.833
mec_top_spares,period_ns,0.833
mec_top_spares,power_mw,136.647
mec_top_spares,setup_slack_ns,0.084229
mec_top_spares,synth_cells,17093
mec_top_spares,timed_endpoints,33308
mec_top_spares,wire_length_um,177184
