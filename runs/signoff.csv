name,figure,value
mogote_chan,bench_line_rate_pct,100
mogote_chan,bench_merge_rate_pct,100
mogote_chan,cell_area_um2,5414.79
mogote_chan,core_area_um2,9234.61
mogote_chan,die_area_um2,9698.83
mogote_chan,excepted_endpoints,1560
mogote_chan,exceptions,14
mogote_chan,hold_slack_ns,0.004584
mogote_chan,max_delays_ns,8.74118
mogote_chan,period_ns,0.94118
mogote_chan,power_mw,5.38601
mogote_chan,setup_slack_ns,0.120204
mogote_chan,synth_cells,20577
mogote_chan,timed_endpoints,41956
mogote_chan,wire_length_um,155501
mogote_chan_grade2,bench_line_rate_pct,100
mogote_chan_grade2,bench_merge_rate_pct,100
mogote_chan_grade2,cell_area_um2,5369.16
mogote_chan_grade2,core_area_um2,9234.61
mogote_chan_grade2,die_area_um2,9698.83
mogote_chan_grade2,excepted_endpoints,1560
mogote_chan_grade2,exceptions,14
mogote_chan_grade2,hold_slack_ns,0.004187
mogote_chan_grade2,max_delays_ns,8.63782
mogote_chan_grade2,period_ns,0.88582
mogote_chan_grade2,power_mw,5.76612
mogote_chan_grade2,setup_slack_ns,0.079898
mogote_chan_grade2,synth_cells,20586
mogote_chan_grade2,timed_endpoints,41956
mogote_chan_grade2,wire_length_um,156270
mogote_tag,bench_line_rate_pct,100
mogote_tag,bench_merge_rate_pct,100
mogote_tag,cell_area_um2,7630.43
mogote_tag,core_area_um2,110389
mogote_tag,die_area_um2,113953
mogote_tag,excepted_endpoints,44
mogote_tag,exceptions,9
mogote_tag,hold_slack_ns,0.006177
mogote_tag,max_delays_ns,7.5
mogote_tag,period_ns,0.94118
mogote_tag,power_mw,102.847
mogote_tag,setup_slack_ns,0.017974
mogote_tag,synth_cells,28009
mogote_tag,timed_endpoints,43006
mogote_tag,wire_length_um,703198
mogote_tag_eco,bench_line_rate_pct,100
mogote_tag_eco,bench_merge_rate_pct,100
mogote_tag_eco,cell_area_um2,7631.52
mogote_tag_eco,core_area_um2,110389
mogote_tag_eco,die_area_um2,113953
mogote_tag_eco,excepted_endpoints,44
mogote_tag_eco,exceptions,9
mogote_tag_eco,hold_slack_ns,0.006177
mogote_tag_eco,max_delays_ns,7.5
mogote_tag_eco,period_ns,0.94118
mogote_tag_eco,power_mw,102.848
mogote_tag_eco,setup_slack_ns,0.017953
mogote_tag_eco,synth_cells,28089
mogote_tag_eco,timed_endpoints,43006
mogote_tag_eco,wire_length_um,704023
mogote_tag_grade2,bench_line_rate_pct,100
mogote_tag_grade2,bench_merge_rate_pct,100
mogote_tag_grade2,cell_area_um2,7968.6
mogote_tag_grade2,core_area_um2,110572
mogote_tag_grade2,die_area_um2,114141
mogote_tag_grade2,excepted_endpoints,56
mogote_tag_grade2,exceptions,11
mogote_tag_grade2,hold_slack_ns,0.005687
mogote_tag_grade2,max_delays_ns,7.47
mogote_tag_grade2,period_ns,0.88582
mogote_tag_grade2,power_mw,107.542
mogote_tag_grade2,setup_slack_ns,0.006436
mogote_tag_grade2,synth_cells,29241
mogote_tag_grade2,timed_endpoints,44664
mogote_tag_grade2,wire_length_um,717692
mogote_tag_v1_3,bench_line_rate_pct,100
mogote_tag_v1_3,bench_merge_rate_pct,100
mogote_tag_v1_3,cell_area_um2,7748.45
mogote_tag_v1_3,core_area_um2,110389
mogote_tag_v1_3,die_area_um2,113953
mogote_tag_v1_3,excepted_endpoints,56
mogote_tag_v1_3,exceptions,11
mogote_tag_v1_3,hold_slack_ns,0.007401
mogote_tag_v1_3,max_delays_ns,7.5
mogote_tag_v1_3,period_ns,0.94118
mogote_tag_v1_3,power_mw,103.276
mogote_tag_v1_3,setup_slack_ns,0.021312
mogote_tag_v1_3,synth_cells,28809
mogote_tag_v1_3,timed_endpoints,43114
mogote_tag_v1_3,wire_length_um,715993
mogote_tag_v1_4,bench_line_rate_pct,100
mogote_tag_v1_4,bench_merge_rate_pct,100
mogote_tag_v1_4,cell_area_um2,7818.32
mogote_tag_v1_4,core_area_um2,110389
mogote_tag_v1_4,die_area_um2,113953
mogote_tag_v1_4,excepted_endpoints,56
mogote_tag_v1_4,exceptions,11
mogote_tag_v1_4,hold_slack_ns,0.008537
mogote_tag_v1_4,max_delays_ns,7.5
mogote_tag_v1_4,period_ns,0.94118
mogote_tag_v1_4,power_mw,103.203
mogote_tag_v1_4,setup_slack_ns,0.011557
mogote_tag_v1_4,synth_cells,28843
mogote_tag_v1_4,timed_endpoints,43258
mogote_tag_v1_4,wire_length_um,714740
mogote_tag_v1_5,bench_line_rate_pct,100
mogote_tag_v1_5,bench_merge_rate_pct,100
mogote_tag_v1_5,cell_area_um2,7771.42
mogote_tag_v1_5,core_area_um2,110572
mogote_tag_v1_5,die_area_um2,114141
mogote_tag_v1_5,excepted_endpoints,56
mogote_tag_v1_5,exceptions,11
mogote_tag_v1_5,hold_slack_ns,0.00932
mogote_tag_v1_5,max_delays_ns,7.5
mogote_tag_v1_5,period_ns,0.94118
mogote_tag_v1_5,power_mw,103.023
mogote_tag_v1_5,setup_slack_ns,0.017568
mogote_tag_v1_5,synth_cells,28839
mogote_tag_v1_5,timed_endpoints,43274
mogote_tag_v1_5,wire_length_um,710754
